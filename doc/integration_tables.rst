.. Written by scripts/port_table.py (make integration-tables) from the hand-off views and the model
   check of the build of the run recorded in runs/signoff-4.rst.

Ports
~~~~~

The abstract is 128.628 um wide and 203.31 um tall. Positions are pin centres in um from
its lower left corner, along the edge (y on the west edge, x on the north and south edges).
Budgets are the external delays of the functional constraints against the mean clock
arrival at the block's registers, or of the shift constraints where only shift sets one.

=====================  ======  =====  =====  ==================  =======  ================================
port                   dir     side   layer  position um         clock    budget outside the block
=====================  ======  =====  =====  ==================  =======  ================================
``pf_req_addr[45:0]``  output  west   M4     51.756 to 94.956    clk      output 470 ps
``pf_req_hint[1:0]``   output  west   M4     95.916 to 96.876    clk      output 470 ps
``pf_credit``          input   west   M4     97.836              clk      input 410 ps
``pf_req_valid``       output  west   M4     98.796              clk      output 470 ps
``rst_n``              input   west   M4     100.716             -        asynchronous reset
``clk``                input   west   M4     101.676             -        clock
``tr_valid``           input   west   M4     103.596             clk      input 590 ps
``tr_ready``           output  west   M4     104.556             clk      output 470 ps
``tr_type``            input   west   M4     105.516             clk      input 590 ps
``tr_addr[45:0]``      input   west   M4     106.476 to 149.676  clk      input 590 ps
``reg_clk``            input   north  M5     10.140              -        clock
``reg_rst_n``          input   north  M5     11.100              -        asynchronous reset
``reg_req``            input   north  M5     12.060              reg_clk  input 4500 ps
``reg_write``          input   north  M5     13.020              reg_clk  input 4500 ps
``reg_ack``            output  north  M5     13.980              reg_clk  output 4500 ps
``reg_addr[11:0]``     input   north  M5     14.940 to 25.500    reg_clk  input 4500 ps
``reg_wdata[31:0]``    input   north  M5     26.460 to 56.220    reg_clk  input 4500 ps
``reg_rdata[31:0]``    output  north  M5     57.180 to 86.940    reg_clk  output 4500 ps
``scan_in[14:0]``      input   south  M5     6.156 to 111.564    clk      input 471 ps
``scan_out[14:0]``     output  south  M5     9.804 to 115.212    clk      output 471 ps
``scan_en``            input   south  M5     64.332              -        0 in functional mode, 1 in shift
``scan_in[15]``        input   south  M5     118.812             reg_clk  input 4000 ps
``scan_out[15]``       output  south  M5     122.460             reg_clk  output 4000 ps
=====================  ======  =====  =====  ==================  =======  ================================

The supply pins are straps over the whole height of the block:

=======  =====  ======  ========  ==============  ================
pin      layer  straps  width um  x centres um    y um
=======  =====  ======  ========  ==============  ================
``VDD``  M9     20      2         7.16 to 121.16  2.151 to 201.159
``VSS``  M9     21      2         4.16 to 124.16  2.151 to 201.159
=======  =====  ======  ========  ==============  ================

Clock latency
~~~~~~~~~~~~~

The earliest and latest clock arrival at the block's registers, in ps from the clock pin, as
the timing models give them (min and max clock tree path). They count no driving cell on
the clock pin, since the top's tree drives it. The same tree clocks the 20 register file
macros, whose only view is typical at every corner, so these figures are estimates.

===========  ==============  ==============  ==============
clock        SS              TT              FF
===========  ==============  ==============  ==============
``clk``      213.5 to 403.8  160.1 to 295.6  129.6 to 232.7
``reg_clk``  55.6 to 62.0    42.3 to 47.8    34.7 to 39.7
===========  ==============  ==============  ==============

Models against the flat netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold at the inputs and the latest and earliest clock-to-output at the outputs, in
ps, from the timing model in a one-instance wrapper and from the flat final netlist with its
SPEF and 5% OCV (``make timing-model-check``). Every input is driven by a BUFx4 and every
output loaded with 5 fF on both sides. A range covers the bits of a bus.

=====================  ===============  ===============  ===============  ===============  ==============
ports                  figure           model SS         flat SS          model FF         flat FF
=====================  ===============  ===============  ===============  ===============  ==============
``pf_credit``          setup            94.5             117.7            38.2             50.7
``pf_credit``          hold             97.9             121.5            60.6             76.4
``pf_req_addr[45:0]``  latest output    390.4 to 412.0   395.4 to 417.9   227.1 to 241.4   231.8 to 246.6
``pf_req_addr[45:0]``  earliest output  385.3 to 406.9   340.7 to 361.1   227.0 to 240.9   202.6 to 215.4
``pf_req_hint[1:0]``   latest output    461.9            469.8            257.7            263.8
``pf_req_hint[1:0]``   earliest output  453.4            406.1            257.6            231.8
``pf_req_valid``       latest output    544.1            557.9            310.2            320.3
``pf_req_valid``       earliest output  531.0            395.2            308.6            240.9
``reg_ack``            latest output    247.4            245.3            132.9            132.8
``reg_ack``            earliest output  230.0            179.9            126.7            100.4
``reg_addr[11:0]``     setup            30.2 to 57.6     41.1 to 69.8     8.4 to 20.4      13.7 to 26.6
``reg_addr[11:0]``     hold             -28.2 to -1.5    -24.3 to 1.1     -2.5 to 9.7      -0.2 to 11.5
``reg_rdata[31:0]``    latest output    195.8 to 234.7   191.9 to 231.3   106.4 to 125.1   105.3 to 124.5
``reg_rdata[31:0]``    earliest output  189.0 to 225.5   162.0 to 194.3   105.5 to 124.5   91.3 to 107.9
``reg_req``            setup            149.9            166.4            75.0             83.6
``reg_req``            hold             -51.5            -46.3            -21.9            -18.5
``reg_rst_n``          setup            -10.7            -2.3             -10.3            -6.1
``reg_rst_n``          hold             -                41.4             -                30.6
``reg_wdata[31:0]``    setup            31.2 to 56.3     41.9 to 68.4     9.5 to 19.7      14.7 to 25.9
``reg_wdata[31:0]``    hold             -26.9 to -2.9    -23.1 to -0.5    -1.9 to 8.3      0.4 to 9.9
``reg_write``          setup            33.8             45.0             10.3             15.8
``reg_write``          hold             -5.0             -2.5             7.9              9.7
``rst_n``              setup            229.1            259.1            126.6            143.6
``rst_n``              hold             -                186.4            -                108.9
``scan_in[14:0]``      setup            -176.8 to -72.6  -147.8 to -50.0  -106.7 to -39.0  -96.6 to -25.3
``scan_in[14:0]``      hold             119.0 to 219.6   134.9 to 243.8   66.4 to 131.1    77.0 to 141.6
``scan_in[15]``        setup            1352.1           1369.4           1293.9           1304.7
``scan_in[15]``        hold             -144.3           -134.0           -101.8           -94.4
``scan_out[14:0]``     latest output    378.0 to 439.1   382.8 to 447.0   214.5 to 254.7   218.3 to 260.6
``scan_out[14:0]``     earliest output  376.8 to 437.8   328.2 to 386.6   213.8 to 254.5   188.6 to 226.4
``scan_out[15]``       latest output    1441.4           1447.1           1294.5           1299.2
``scan_out[15]``       earliest output  380.3            337.3            229.2            205.7
``tr_addr[45:0]``      setup            -149.0 to -94.3  -127.4 to -71.1  -101.4 to -71.7  -90.0 to -57.2
``tr_addr[45:0]``      hold             159.4 to 185.5   172.9 to 197.9   112.5 to 124.5   120.8 to 132.2
``tr_ready``           latest output    565.7            578.4            323.8            332.8
``tr_ready``           earliest output  558.8            414.6            317.1            245.6
``tr_type``            setup            -130.6           -108.0           -90.7            -78.6
``tr_type``            hold             167.8            179.6            114.6            122.5
``tr_valid``           setup            62.4             92.7             16.6             32.0
``tr_valid``           hold             171.7            184.5            111.2            121.5
=====================  ===============  ===============  ===============  ===============  ==============
