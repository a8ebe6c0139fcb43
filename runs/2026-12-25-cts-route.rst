First clock tree and routing of isc_unit
========================================

Run cts-1 and route-1 started from the placed database of run place-2 (``7_repair.odb``).

Clock tree
----------

The first tree let the tool balance all registers against the nine SRAM clock pins and the
divider multiplexer, which pulled the register tree late. The run that decided the structure
disconnects those pins before ``clock_tree_synthesis`` and hangs each SRAM on the leaf net that
clocks most of its own wrapper registers. A BUFx24 at the north-centre pin drives a trunk south
over the weight shelf to the root in the datapath band, with BUFx16f at the root, BUFx12f below
and leaves of up to 30 registers. ``-repair_clock_nets`` was taken out because its buffers on
long leaf nets spread the arrivals by 140 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - Target
     - cts-1
   * - core_clk insertion delay, mean
     - ≤ 350 ps
     - 417 ps (380 to 470)
   * - aclk insertion delay, mean
     - ≤ 420 ps
     - 382 ps, spread 18 ps
   * - Port registers from the mean
     - ≤ 30 ps (sign-off rule)
     - up to 56 ps
   * - Port register spread
     - ≤ 80 ps
     - about 90 ps

The trunk from the pin to the root alone costs about 180 ps in the 440 um strip, which is the
main cause of the insertion miss. The next run should drive the trunk on M7 with LVT buffers,
move the root nearer the centre of the register mass, and cut the leaf size. The divider register
samples ``aclk_phase`` directly and has to be clocked 100 to 160 ps early to balance aclk, so it
will miss the sign-off rule for port registers until the RTL puts a plain port register in front
of it.

Repair and global route
-----------------------

After the tree, setup at SS was +3.8 ps. Global route converged with no overflow on any layer at
23 % usage and 926 mm of wire. With global-route parasitics setup read −38.7 ps and repair brought
it to +10.0 ps, TNS 0. Hold repair with both corners loaded chased aclk hold misses that exist only
because the timer mixes the corners on the divided clock (−188 ps with both corners, −25.3 ps with
FF alone) and added 14,080 buffers, mostly on scan paths.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold (ps)
     - Overflow
     - Area, cells and SRAMs (um²)
     - Run time
   * - cts-1 tree
     - 
     - 
     - 
     - 
     - 5.0 min
   * - cts-1 repair
     - +3.8
     - −25.3 (FF alone)
     - 
     - 25,517 (53 %)
     - 4.8 min
   * - route-1 global route
     - +10.0
     - −77.9 (aclk, both corners loaded)
     - 0
     - 25,559 (53 %)
     - 12.1 min

The worst hold paths are scan inputs of the AXI4-Lite registers (``u_axi_regs.read_address[0]/SI``
−77.9 ps); the worst core_clk hold is ``u_sram_a2/wd_in[107]`` at +4.8 ps.

Detailed route
--------------

Detailed routing took 22, 25 and 18 minutes for its first three passes and left 33,191, 7,243 and
6,250 markers, with 32 GB of peak memory. The process ended during the fourth pass, 75 minutes in,
when the session that ran it stopped, so no routed database exists. The markers fell by a factor
of 4.6 and then only 14 %, so the next run should read the remaining markers by layer before it
routes again. Not run: extraction, sign-off timing, DRC, LVS, IR drop, the views and the Liberty
comparison.
