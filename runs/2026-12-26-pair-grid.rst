Power grid and port budgets of isc_pair
=======================================

Route-3's pair dropped 2.80 % on VDD against 2.0 %, with each unit at 92.8 mW, and its sdc check
failed because the port budgets could not count from a mean register arrival. Both were reworked
on route-3's unit views, and the pair was rebuilt to GDS (detailed route with 0 violations).

IR drop
-------

The sign-off solver draws a unit's current at the middle of each of its M7 straps
(y = 217.755 um). Its current file shows it:

.. code-block:: text

   M7,71.5760,216.3500,M7,71.5760,217.7550,7.591e-03
   M7,71.5760,217.7550,M7,71.5760,220.1900,7.153e-03
   M7,71.5760,135.3500,M7,71.5760,139.1900,2.660e-05

The first grid (M8 and M9 straps 1.6 um wide at 5.4 um) put a VSS strap right over that line, so
the 13.3 mA of each VDD strap ran 1.4 um along M7 to the nearest VDD strap, about 0.65 ohm and
8.6 mV. VSS, with its strap on the line, dropped 1.14 %. The new grid has straps 0.9 um wide at
2.8 um with 0.5 um between VDD and VSS, the M8 gap centred on the line by ``flow/pair/pdn.tcl``,
and the bump rows moved onto the units' middle. The pair's document derives it.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - First grid (route-3 pair sign-off)
     - 2.80 %, 19.6 mV in ``u_unit0``, FAIL
     - 1.14 %, 8.0 mV
   * - New grid, sign-off ``ir`` on the rebuilt pair
     - 1.52 %, 10.6 mV
     - 1.29 %, 9.0 mV

A scratch solver run on the same database read 2.24 % with the bump row 12.5 um off the units'
middle and 2.79 % at 25 um, so the chip must keep a bump row within about 9 um of that line. The
integration notes say so.

``drc`` on the new GDS passed (0 judged violations). The 0.5 um gap adds markers of M8.S.8 (304)
and M9.S.8 (178), the deck's 1 um spacing beside edges over 1 um long, which the command counts
among the classes that stock blocks break and does not judge. The LEF's spacing table allows
0.5 um for straps under 1 um wide. A grid that keeps 1 um (1.7 um straps at 5.4 um) read 1.85 %
on VDD in the scratch runs. LVS was not run on the new grid.

Port budgets
------------

At the pair every register sits inside the units' models, so ``at_mean_arrival`` returns only
``-clock core_clk`` and the old SDC's reference pin plus insertion showed as an offset of 263 ps
against the budgets. With ``against = "pin"`` the check read the same numbers. The pair's SDC now
defines two virtual copies of core_clk, one per unit, each with a latency equal to the arrival at
that unit's clock pin plus its model's insertion midpoint (309 to 318 ps at SS), and gives the
budgets against them. Because that latency is fixed when the SDC is read, the SDC stops if the
clock wire has no parasitics yet.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - ``sdc``
     - 16 of 20, port delays fail in both modes
     - 20 of 20
   * - Output setup at SS
     - −83.0 ps at ``link_west_out``, 25 endpoints
     - −91.5 ps, 44 endpoints
   * - Hold at FF
     - −6.5 ps at ``bcast_in_data[93]``, 84 endpoints
     - unchanged

The virtual clocks share no clock path with the units, so the 5 % derates act on the pair's 55 ps
clock path at both ends of a port path, which the common-path credit had removed before: 8.5 ps.
That is the true case for a neighbor on another branch of the chip's tree. These figures are on
route-3's views. The final run's are in its record.
