Flat timing reference of the pair's output ports
================================================

Route-7's flat timing check failed on the ranking of port hold. The models read every output port
of the pair 33 to 46 ps worse than the flat netlists, for setup and hold alike, while the inputs
agreed within 8 ps. This record times route-7's netlists, SPEF and views again, with
``rsum_out_data[65]`` at FF as the example, and gives the change that followed.

Cause
-----

The hold path of ``rsum_out_data[65]`` at FF, from ``report_checks -format full_clock_expanded``
on route-7's data, split at the unit's clock pin, its output pin and the pair's port:

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Models
     - Flat
   * - Clock at ``u_unit0/core_clk`` (pair tree and wire, early)
     - 26.98
     - 17.78
   * - Clock pin to unit output (tree, clock-to-Q, port buffer)
     - 279.20
     - 279.44
   * - Pair port buffer ``output767`` and wires
     - 17.75
     - 16.72
   * - Data arrival
     - 323.93
     - 313.94
   * - Reference of the budget, with 8 ps of uncertainty
     - 306.10 + 8
     - 263.51 + 8
   * - Slack
     - +9.83
     - +42.43

The model's clock-to-output arc agrees with the netlist within 0.3 ps (293.9 ps underated, against
294.1 ps flat), so neither the clock port's driving cell nor a mix of corners is at work. The
difference lies in the reference. The models count from the virtual clock ``core_clk_west``, whose
latency a hold capture reads late (306.10 ps). Flat timing counted from ``at_mean_arrival``, whose
``-reference_pin`` OpenSTA reads on the side of the check, early for hold and late for setup, at
the register nearest the mean (263.51 ps early, 301.75 ps late). The spread of 38.2 ps between the
two is the derates (about 28 ps) and the kit's early and late tables (about 10 ps). The flat
netlists also lose the clock wire into each unit (9.1 ps early, 10.1 ps late), since the pair's
SPEF ends at the unit's pin, which is no driver or load in the flat netlist. That wire adds to the
models' launch and reference alike. The reconvergence credit is 0.00 in both views, so the
reference pin's shared clock path plays no part. The inputs agree because a launch reads both the
reference pin and a clock's latency on the same side.

A second, smaller term showed once both views used the same clocks. The note beside the model gave
the registers' midpoint, and 1.05 of it put the late latency 5.0 ps early at FF, against the mean
late arrival (261.76 ps noted, 266.54 ps late, 256.98 ps early).

Change
------

Flat timing now counts from the same virtual clocks as the models, with the mean early and late
arrival at each unit's own registers (``constraints/isc_pair.func.sdc``, and the shift constraints
alike). The pair's constraints define the units' aclk for the netlists, so that its registers stay
out of the mean. The views note the registers' mean early and late arrival under the midpoint
(``flow/views.tcl``, and the stand-ins), and the models' virtual clocks take 0.95 of the early note
and 1.05 of the late one. The FF and SS views were written again from route-7's ``6_final.odb``
into a separate build folder. Their Liberty equals route-7's apart from the date line. The notes:

::

   core_clk 261.76        core_clk 358.21
   core_clk early 256.98  core_clk early 350.87
   core_clk late 266.54   core_clk late 365.55

Results
-------

``flat_timing.tcl`` on route-7's netlists and SPEF with those views:

::

   FLAT SS port setup model worst rsum_in_data[120]         17.27 ps, flat worst rsum_in_data[120]         19.83 ps, agree
   FLAT SS port hold  model worst rsum_out_data[65]         51.09 ps, flat worst rsum_out_data[65]         47.21 ps, agree
   FLAT FF port hold  model worst rsum_out_data[65]          4.81 ps, flat worst rsum_out_data[65]          3.37 ps, agree
   CHECK flat_timing PASS: chain and link paths meet setup and hold at SS and FF flat, and agree with the models

.. list-table::
   :header-rows: 1

   * - Path, check, corner
     - Models before (ps)
     - Flat before (ps)
     - Models after (ps)
     - Flat after (ps)
   * - ``rsum_out_data[65]``, hold, FF
     - +9.83
     - +42.43
     - +4.81
     - +3.37
   * - ``rsum_out_data[65]``, hold, SS
     - +58.80
     - +104.79
     - +51.09
     - +47.21
   * - ``rsum_out_data[65]``, setup, FF
     - +229.64
     - +266.78
     - +225.10
     - +228.45
   * - ``bcast_in_data[28]``, hold, FF
     - +20.88
     - +16.73
     - +16.34
     - +16.64
   * - ``rsum_in_data[120]``, setup, SS
     - +24.98
     - +20.60
     - +17.27
     - +19.83
   * - Links, hold, FF (``u_unit0/rsum_in_data[70]``)
     - +44.67
     - +43.52
     - +44.67
     - +43.52

The pair's own timing from the models (``flow/pair/timing.tcl`` on route-7's pair database) then
reads +3.16 ps of hold at FF, at ``u1_axi_rdata[9]`` (sign-off gave +8.2 ps on route-7), and
+17.27 ps of setup at SS, at ``rsum_in_data[120]`` (+25.0 ps). Every slack stays positive.

Not checked
-----------

Sign-off was not run on the pair with the new constraints, and the unit's views were not written
at TT. The stand-ins' notes were not written again. The output hold of the models remains 1.4 ps
(FF) to 3.9 ps (SS) above the flat figure. Part of it is the flat netlists' missing boundary wires
(1172 drivers are only partly annotated, the clock trunk and the port buffers among them), and part
is the clock slew
at the unit's pin, which the views measure from an ideal edge and which makes the flat tree slower
on its late side.
