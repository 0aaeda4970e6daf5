.. Written by scripts/port_table.py (make integration-tables) from the hand-off views and the model
   check of the build of the run recorded in runs/signoff-5.rst.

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
``clk``      214.0 to 401.8  160.6 to 294.1  129.9 to 231.4
``reg_clk``  55.4 to 62.1    42.3 to 48.0    34.7 to 39.9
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
``pf_credit``          setup            99.9             122.8            41.0             53.4
``pf_credit``          hold             99.2             122.7            61.2             76.9
``pf_req_addr[45:0]``  latest output    381.0 to 407.7   385.5 to 413.3   221.9 to 236.5   226.5 to 241.7
``pf_req_addr[45:0]``  earliest output  376.0 to 400.3   332.6 to 355.7   221.7 to 236.2   197.3 to 211.1
``pf_req_hint[1:0]``   latest output    453.8            461.2            254.7            260.6
``pf_req_hint[1:0]``   earliest output  444.9            398.6            254.4            229.0
``pf_req_valid``       latest output    536.7            550.2            306.4            316.3
``pf_req_valid``       earliest output  523.8            389.2            304.7            237.6
``reg_ack``            latest output    246.7            244.6            132.7            132.5
``reg_ack``            earliest output  229.5            179.9            126.4            100.4
``reg_addr[11:0]``     setup            30.4 to 57.7     41.2 to 69.9     8.4 to 20.4      13.8 to 26.7
``reg_addr[11:0]``     hold             -28.3 to -1.6    -24.4 to 1.0     -2.6 to 9.7      -0.3 to 11.4
``reg_rdata[31:0]``    latest output    195.6 to 234.1   191.6 to 230.6   106.4 to 124.8   105.4 to 124.3
``reg_rdata[31:0]``    earliest output  188.8 to 224.8   161.8 to 193.6   105.6 to 124.4   91.3 to 107.7
``reg_req``            setup            151.9            168.4            76.3             85.0
``reg_req``            hold             -51.6            -46.4            -22.0            -18.6
``reg_rst_n``          setup            -10.4            -2.1             -10.1            -5.9
``reg_rst_n``          hold             -                41.1             -                30.5
``reg_wdata[31:0]``    setup            31.3 to 56.4     42.0 to 68.6     9.5 to 19.8      14.8 to 26.0
``reg_wdata[31:0]``    hold             -27.0 to -3.0    -23.2 to -0.6    -2.0 to 8.2      0.4 to 9.9
``reg_write``          setup            33.9             45.2             10.3             15.9
``reg_write``          hold             -5.2             -2.6             7.9              9.6
``rst_n``              setup            232.3            262.0            127.5            144.3
``rst_n``              hold             -                179.2            -                105.6
``scan_in[14:0]``      setup            -172.8 to -89.4  -152.2 to -67.3  -109.8 to -56.4  -97.9 to -43.1
``scan_in[14:0]``      hold             129.1 to 213.3   144.5 to 228.4   82.2 to 131.4    92.3 to 140.4
``scan_in[15]``        setup            1342.4           1359.4           1286.0           1296.4
``scan_in[15]``        hold             -136.0           -126.1           -93.8            -86.8
``scan_out[14:0]``     latest output    377.6 to 518.9   382.3 to 529.8   214.1 to 294.8   217.9 to 302.7
``scan_out[14:0]``     earliest output  376.3 to 513.2   327.8 to 461.1   213.5 to 293.3   188.3 to 264.2
``scan_out[15]``       latest output    1420.3           1425.3           1274.7           1278.7
``scan_out[15]``       earliest output  361.0            319.6            212.2            189.9
``tr_addr[45:0]``      setup            -150.4 to -95.4  -127.3 to -72.3  -102.5 to -77.7  -90.0 to -65.2
``tr_addr[45:0]``      hold             158.4 to 187.0   172.1 to 199.5   112.1 to 125.1   120.4 to 133.3
``tr_ready``           latest output    559.2            571.5            320.6            329.4
``tr_ready``           earliest output  552.8            415.3            313.6            245.3
``tr_type``            setup            -129.7           -107.1           -89.9            -77.8
``tr_type``            hold             166.9            178.7            113.8            121.7
``tr_valid``           setup            64.6             94.5             17.2             32.3
``tr_valid``           hold             164.7            177.3            108.2            118.3
=====================  ===============  ===============  ===============  ===============  ==============
