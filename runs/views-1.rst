Timing models against the flat netlist
======================================

``make timing-model-check NUM_THREADS=4`` reads each hand-off timing model, at SS and at FF, in
a one-instance wrapper and the flat final netlist with the SPEF of the same corner, in two
OpenSTA sessions with the same environment: ideal clocks at the pins, a BUFx4 before every data
input, 5 fF on every output, the 35 and 8 ps uncertainties and no exception. The flat side also
gets the sign-off derates (5% OCV, 10% on the register file). Setup and hold come from the
worst slack at each input, and the latest and earliest clock-to-output from the worst slacks at
each output. A difference above 5 ps fails unless it falls in the range of a listed cause
(``scripts/model_check.tcl``). The database and views are those of the signed-off run
(runs/signoff-3.rst).

The first check ran on the views as the views stage then wrote them, from constraints with the
BUFx4 driving cell still on every data input (it was taken off the clock pins only). The model
then carries the driver in its setup and hold, and the wrapper adds it a second time. Against
the flat netlist without derates this reads as a pure shift of the data, setup 1 to 22 ps
larger and hold 1 to 20 ps smaller, largest at ``pf_credit``, whose pin load is 15 fF. The
views stage now writes every model from a copy of the functional constraints without any
``set_driving_cell``. After that, against the flat netlist without derates, setup and hold agree
within 6.3 ps at SS and 3.9 ps at FF, the rest being the ideal input edge that the model is
written with.

==================================  ===================  ==================
input setup and hold, model - flat  driver in the views  no driver
==================================  ===================  ==================
setup at SS, flat without derates   1.0 to 22.0 ps       -6.3 to 4.6 ps
hold at SS, flat without derates    -19.5 to -1.0 ps     -3.5 to 5.5 ps
setup at SS, flat with OCV          -19.1 to -5.1 ps     -29.8 to -8.4 ps
hold at SS, flat with OCV           -39.4 to -7.5 ps     -23.5 to -2.4 ps
==================================  ===================  ==================

Against the flat netlist with OCV, which is what sign-off judges, four causes remain, and the
check lists each with its range. From the last run at each corner::

    SS: largest difference within 5 ps: -5.0 ps; 306 listed, 0 failing
    derate      158 listed,  -29.8 to   -5.2 ps: the model's setup and hold margins carry no OCV derate
    late_derate  48 listed,  -14.7 to   -5.0 ps: the model's latest clock-to-output holds about half of the 5% late derate
    early_arc    96 listed,   27.1 to   55.6 ps: the model has one clock-to-output arc, the latest
    early_path    2 listed,  157.7 to  165.6 ps: the earliest path starts at another register
    reset_hold    2 listed, no arc: the constraints give the asynchronous reset pins no hold check
    FF: largest difference within 5 ps: -5.0 ps; 284 listed, 0 failing
    derate      156 listed,  -16.8 to   -5.3 ps
    late_derate  28 listed,  -10.4 to   -5.0 ps
    early_arc    96 listed,   14.3 to   30.1 ps
    early_path    2 listed,   76.8 to   80.5 ps
    reset_hold    2 listed, no arc

- derate: the model's setup and hold margins carry no OCV derate, so they read smaller than
  flat by up to 30 ps at SS and 17 ps at FF. Without the flat derates they agree within 7 ps, as
  above, so the rest of the difference is the derate alone. The model is optimistic by this much
  at the top, for setup and for hold.
- late_derate: the latest clock-to-output carries about half of the 5% late derate (at
  ``tr_ready`` 587.5 ps in the model, 572.6 ps flat without derates, 601.2 ps with them).
- early_arc and early_path: ``write_timing_model`` writes one clock-to-output arc per output,
  from the latest path, and has no option for the earliest. The earliest output change in the
  model is therefore the latest one. At ``tr_ready`` and ``pf_req_valid`` the earliest flat path
  starts at another register than the latest (``intake_ready_reg`` against the reset
  synchroniser's ``released_reg`` for ``tr_ready``), hence 166 ps at SS and 81 ps at FF.
- reset_hold: ``rst_n`` and ``reg_rst_n`` have no hold arc in the model, because the functional
  constraints set ``set_false_path -hold`` from them. The check times them with no exception, so
  the flat side shows a hold figure.

Selected rows, in ps:

================  ======  ==========  ==========  ==========  ==========
port              figure  model SS    flat SS     model FF    flat FF
================  ======  ==========  ==========  ==========  ==========
``tr_valid``      setup   57.3        87.1        13.3        28.5
``tr_valid``      hold    166.3       179.1       108.3       118.5
``tr_addr[5]``    setup   -130.2      -108.8      -90.0       -78.4
``tr_addr[5]``    hold    168.6       180.6       115.5       123.2
``pf_credit``     setup   97.0        120.1       39.8        52.3
``pf_credit``     hold    95.1        118.6       59.0        74.8
``tr_ready``      latest  587.5       601.2       333.9       343.3
``tr_ready``      early   581.8       416.2       327.1       246.6
``pf_req_valid``  early   549.9       392.2       315.9       239.1
``reg_ack``       early   227.8       178.2       125.1       99.5
================  ======  ==========  ==========  ==========  ==========

The whole table of every port is written to ``build/l2pf/reports/model_check_SS.txt`` and
``model_check_FF.txt``, and the integration notes carry it by port group.

The check was seen to fail on a bad input. ``make timing-model-check-case`` writes a copy of
the SS model with the setup of ``tr_addr[5]`` made 40 ps longer
(``tests/cases/model_arc_shifted.tcl``) and runs the check on it::

    setup of tr_addr[5] rising: -133.93741 ps changed to -93.93741 ps
    tr_addr[5]       setup     -108.8     -90.3     18.5  FAIL
    model_check: FAIL, 1 differences over 5.0 ps without a listed reason

No port path in the comparison passes through a register file macro (the worst paths of all
ports at SS were listed and none reaches one), so these port figures do not rest on the macro's
typical-only view. The clock latency of the models, since the same tree clocks the macros, and
every path through a macro inside the block do, and are estimates.

Not checked: the TT model (only SS and FF are compared), the shift mode (the models are written
from the functional constraints, and shift timing at the top must use the flat netlist with
``l2pf_shift.sdc``), and the combinational arcs from the reset pins to the handshake outputs,
which the check leaves out with every port-to-port path. The optimism of the models is not
fixed by the views stage: it is listed here and in the integration notes, which ask the top to
sign off its boundary with the flat netlist.

On the build of signoff-4
-------------------------

The whole run of ``signoff-4.rst`` wrote the views again from its own database, and
``make timing-model-check`` passed in it at both corners. At SS 318 differences over 5 ps fell
in the listed causes and none failed::

    derate      158 listed,  -33.7 to   -5.2 ps
    late_derate  60 listed,  -13.8 to   -5.0 ps
    early_arc    96 listed,   27.0 to   51.1 ps
    early_path    2 listed,  135.8 to  144.2 ps
    reset_hold    2 listed, no arc

The committed abstract and models in ``views/`` are those of that run, and its ``rebuilt`` check
found them equal to the ones it built.
