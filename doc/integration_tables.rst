.. Written by scripts/port_table.py (make integration-tables) from the hand-off views and the model
   check of the build of the run recorded in runs/signoff-3.rst.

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
``VDD``  M9     12      1.6       7.36 to 126.16  2.151 to 201.159
``VSS``  M9     12      1.6       4.16 to 122.96  2.151 to 201.159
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
``clk``      211.8 to 402.5  158.8 to 294.8  128.5 to 232.2
``reg_clk``  55.5 to 61.8    42.4 to 47.7    34.8 to 39.6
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
``pf_credit``          setup            97.0             120.1            39.8             52.3
``pf_credit``          hold             95.1             118.6            59.0             74.8
``pf_req_addr[45:0]``  latest output    390.0 to 413.4   394.9 to 419.3   226.3 to 237.8   231.1 to 243.1
``pf_req_addr[45:0]``  earliest output  384.8 to 405.6   340.6 to 360.6   226.3 to 237.5   201.8 to 212.4
``pf_req_hint[1:0]``   latest output    446.7            453.8            250.8            256.5
``pf_req_hint[1:0]``   earliest output  436.3            389.4            250.5            224.8
``pf_req_valid``       latest output    561.2            575.9            317.2            327.7
``pf_req_valid``       earliest output  549.9            392.2            315.9            239.1
``reg_ack``            latest output    245.0            242.8            131.3            131.1
``reg_ack``            earliest output  227.8            178.2            125.1            99.5
``reg_addr[11:0]``     setup            30.5 to 56.1     41.3 to 68.2     8.6 to 19.9      13.9 to 26.1
``reg_addr[11:0]``     hold             -27.0 to -1.8    -23.2 to 0.8     -2.2 to 9.5      0.1 to 11.2
``reg_rdata[31:0]``    latest output    191.2 to 267.4   186.9 to 265.8   104.3 to 136.8   103.1 to 136.7
``reg_rdata[31:0]``    earliest output  185.3 to 258.3   157.9 to 226.3   103.9 to 134.9   89.2 to 118.7
``reg_req``            setup            150.8            167.3            75.3             83.9
``reg_req``            hold             -51.4            -46.3            -21.9            -18.5
``reg_rst_n``          setup            -10.5            -2.2             -10.1            -5.9
``reg_rst_n``          hold             -                41.2             -                30.4
``reg_wdata[31:0]``    setup            31.2 to 56.4     41.9 to 68.6     9.4 to 19.9      14.7 to 26.1
``reg_wdata[31:0]``    hold             -27.1 to -2.9    -23.2 to -0.5    -2.1 to 8.3      0.2 to 9.9
``reg_write``          setup            33.8             45.0             10.3             15.9
``reg_write``          hold             -5.0             -2.5             7.8              9.6
``rst_n``              setup            229.6            259.3            127.1            143.9
``rst_n``              hold             -                183.1            -                106.7
``scan_in[14:0]``      setup            -166.1 to -89.0  -149.1 to -66.8  -106.4 to -54.0  -96.7 to -40.7
``scan_in[14:0]``      hold             131.1 to 210.1   146.5 to 225.0   80.3 to 129.8    90.4 to 136.7
``scan_in[15]``        setup            1350.2           1367.3           1293.2           1303.8
``scan_in[15]``        hold             -140.7           -130.7           -100.0           -92.7
``scan_out[14:0]``     latest output    381.3 to 542.5   385.6 to 553.2   217.5 to 313.2   221.5 to 321.5
``scan_out[14:0]``     earliest output  379.7 to 532.7   331.4 to 477.2   216.9 to 310.8   191.3 to 280.7
``scan_out[15]``       latest output    1421.3           1426.2           1275.3           1279.2
``scan_out[15]``       earliest output  360.2            319.5            211.1            189.2
``tr_addr[45:0]``      setup            -148.1 to -89.4  -126.1 to -66.5  -101.2 to -74.8  -88.8 to -62.0
``tr_addr[45:0]``      hold             154.3 to 184.8   167.5 to 197.1   109.1 to 123.7   117.2 to 131.8
``tr_ready``           latest output    587.5            601.2            333.9            343.3
``tr_ready``           earliest output  581.8            416.2            327.1            246.6
``tr_type``            setup            -125.8           -103.5           -87.6            -75.7
``tr_type``            hold             163.1            174.7            111.7            119.3
``tr_valid``           setup            57.3             87.1             13.3             28.5
``tr_valid``           hold             166.3            179.1            108.3            118.5
=====================  ===============  ===============  ===============  ===============  ==============
