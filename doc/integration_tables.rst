.. Written by scripts/port_table.py (make integration-tables) from the hand-off views and the model
   check of the build of the run recorded in runs/signoff-7.rst.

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
``clk``      213.5 to 289.0  160.6 to 218.2  130.2 to 178.9
``reg_clk``  55.3 to 62.9    41.9 to 48.0    34.2 to 39.4
===========  ==============  ==============  ==============

Models against the flat netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold at the inputs and the latest and earliest clock-to-output at the outputs, in
ps, from the timing models in a one-instance wrapper (the latest model for max analysis, the
early model for min analysis) and from the flat final netlist with its SPEF and 5% OCV
(``make timing-model-check``). Every input is driven by a BUFx4 and every output loaded
with 5 fF on both sides. A range covers the bits of a bus.

=====================  ===============  ===============  ===============  ==============  ==============
ports                  figure           model SS         flat SS          model FF        flat FF
=====================  ===============  ===============  ===============  ==============  ==============
``pf_credit``          setup            68.0             94.3             17.3            30.9
``pf_credit``          hold             126.9            145.9            84.3            97.7
``pf_req_addr[45:0]``  latest output    376.3 to 417.6   395.2 to 438.5   215.1 to 242.0  225.8 to 254.1
``pf_req_addr[45:0]``  earliest output  357.3 to 396.0   339.4 to 376.2   207.8 to 233.2  197.4 to 221.6
``pf_req_hint[1:0]``   latest output    398.8            418.8            235.8           247.6
``pf_req_hint[1:0]``   earliest output  379.7            360.7            227.2           215.8
``pf_req_valid``       latest output    523.4            549.5            302.4           317.6
``pf_req_valid``       earliest output  407.7            387.3            249.3           236.8
``reg_ack``            latest output    231.7            243.3            124.6           130.8
``reg_ack``            earliest output  192.4            182.8            105.6           100.3
``reg_addr[11:0]``     setup            31.9 to 57.0     42.7 to 69.3     9.5 to 20.3     14.9 to 26.5
``reg_addr[11:0]``     hold             -27.6 to -3.3    -23.7 to -0.7    -2.5 to 8.4     -0.1 to 10.2
``reg_rdata[31:0]``    latest output    183.7 to 219.0   192.9 to 230.0   100.7 to 117.3  105.8 to 123.2
``reg_rdata[31:0]``    earliest output  171.0 to 202.9   162.4 to 192.7   96.3 to 112.2   91.5 to 106.6
``reg_req``            setup            252.2            273.7            127.0           138.0
``reg_req``            hold             -38.3            -33.9            -16.1           -13.2
``reg_rst_n``          setup            -12.9            -5.6             -11.1           -7.2
``reg_rst_n``          hold             -                43.9             -               31.4
``reg_wdata[31:0]``    setup            30.8 to 33.9     41.6 to 44.8     9.5 to 11.3     14.8 to 16.6
``reg_wdata[31:0]``    hold             -5.4 to -2.1     -3.0 to 0.5      6.5 to 8.4      8.1 to 10.1
``reg_write``          setup            39.7             50.9             13.9            19.7
``reg_write``          hold             -10.7            -7.8             3.5             5.4
``rst_n``              setup            217.1            252.4            104.1           122.3
``rst_n``              hold             -                213.8            -               135.0
``scan_in[14:0]``      setup            -138.6 to -82.9  -119.4 to -59.2  -87.0 to -45.9  -75.9 to -31.0
``scan_in[14:0]``      hold             120.6 to 176.7   137.3 to 190.1   74.2 to 107.2   85.8 to 115.6
``scan_in[15]``        setup            1326.7           1343.0           1272.0          1281.7
``scan_in[15]``        hold             -121.4           -112.3           -80.8           -74.4
``scan_out[14:0]``     latest output    374.6 to 486.7   393.3 to 511.0   212.1 to 273.4  222.7 to 287.1
``scan_out[14:0]``     earliest output  356.1 to 460.9   338.3 to 437.8   203.2 to 261.7  193.0 to 248.6
``scan_out[15]``       latest output    1403.3           1420.7           1264.4          1274.8
``scan_out[15]``       earliest output  332.3            315.7            196.6           186.8
``tr_addr[45:0]``      setup            -117.8 to -22.4  -95.8 to 6.8     -75.8 to -47.3  -63.3 to -31.4
``tr_addr[45:0]``      hold             86.9 to 155.4    106.0 to 169.3   82.3 to 100.3   93.6 to 109.1
``tr_ready``           latest output    565.0            593.3            316.1           331.9
``tr_ready``           earliest output  442.5            420.3            259.1           246.1
``tr_type``            setup            -30.8            -2.3             -53.4           -37.8
``tr_type``            hold             100.4            118.3            88.4            99.4
``tr_valid``           setup            131.1            166.5            45.6            64.4
``tr_valid``           hold             99.2             115.1            82.1            92.1
=====================  ===============  ===============  ===============  ==============  ==============
