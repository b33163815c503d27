Top, clock tree and routing
===========================

Runs T8 and later took the top from the failed global routing of T7 to a routed database. Timing figures are the flow's own or read with OpenROAD on the flow's databases, at the slow corner with 5% OCV and estimated parasitics; hold is at the fast corner.

Diagnosis of T7
---------------

The congestion report of T7 names 108 nets. 10,897 of its 12,812 cells belong to ring links between facing partitions (``rin_data`` and ``rin_head``), and the rest to 19 nets of the same links behind hold buffers. Every one of them carries a cell that the flow added and that the channel between the partitions cannot hold, since the channels are kept free of rows:

::

   net rin_data[306]
     u_part_0 xtc_part rout_data[50]          3033.48  632.94
     u_part_1 xtc_part rin_data[50]           3003.00  632.94
     xtc_diode_559 sg13g2_antennanp A         3024.64 1305.82
   net net24175
     u_part_3 xtc_part rin_data[0]             463.68 3035.70
     hold24188 sg13g2_dlygate4sd3_1 X         1302.26 3010.84
     xtc_diode_1341 sg13g2_antennanp A        1319.20 3029.50

A diode meant for the pin at (3003, 633) was legalized 670 um north, at the edge of the strip, and the net then has to cross partition 1, where the top has no horizontal layer below TopMetal1 (``capacity:0 usage:1``).

The hold buffers had the same cause as many of the top's other hold repairs: the trunks were equal in stage count but not in delay. A trunk padded with stacked buffers (0.04 ns a stage at the fast corner) against one with wired stages (0.10 ns) put partition 3's clock pin 0.47 ns after partition 2's at the fast corner, and the link from 2 to 3 missed hold. Below group 4's mux the gated branches came 0.55 to 0.93 ns before the ungated registers at the slow corner.

Run T8
------

T8 repeated the tree and routing on T6's netlist and floorplan, with the partition's views of P5, and four changes:

- every trunk stage drives 400 um of wire, the spare stages of a short trunk running up and down beside its port, and the partitions' trunks carry six stages more than group 4's;
- each clock gate gets a chain of buffers ahead of its clock input, sized from the mean arrival of its registers against the ungated ones;
- nets between two partitions are marked do-not-touch and get no diode;
- a diode that lands more than 50 um from its pin is removed again.

::

   [INFO FLW-0973] clock trunks of 20 stages to the partitions and 14 to group 4
   [INFO FLW-0981] 4054 ungated registers of group 4 at 6.069 ns, 13 clock gates
   [INFO FLW-0982] pass 1: u_decoder.u_row_gate.u_cell 512 registers 0.599 ns early, 4 buffers
   [INFO FLW-0983] 290 links between partitions left untouched
   [INFO RSZ-0032] Inserted 636 hold buffers.
   [INFO FLW-0961] 1431 antenna diodes at the partitions' pins
   [INFO FLW-0962] 2 antenna diodes removed, more than 50 um from their pins

The four partitions' clock pins now see ``clk`` within 0.03 ns of each other at the fast corner (2.21 to 2.24 ns). Global routing ended without overflow:

::

   Metal2          805036        169009           20.99%             0 /  0 /  0
   Metal3         1408568        239913           17.03%             0 /  0 /  0
   Total          6957411        645300            9.28%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - T7
     - T8
   * - hold buffers after the tree
     - 1,455
     - 636
   * - antenna diodes
     - 1,761
     - 1,429
   * - partition clock pins, spread at the fast corner (ns)
     - 0.47
     - 0.03
   * - global routing overflow
     - 17,103
     - 0

The repair after global routing then stopped the run on a buffer that it had dropped over a partition: the routing stage legalizes in the placer's default window (500 sites, 100 rows), which does not reach a row from the middle of a partition.

::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  rebuffer23656
   [ERROR DPL-0036] Detailed placement failed.

A wider window for the stage's own ``detailed_placement`` calls changed nothing, because repair_timing legalizes inside itself, and a restart failed on the same buffer. The top now skips the repair after global routing (``SKIP_INCREMENTAL_REPAIR``): its timing is repaired after the tree and, for what is left, by ECO on the routed database. T8 was restarted a second time from its clock-tree database.

Setup after the tree is still -1.34 ns, all of it in shift mode on links into the next shift group, which have 4 ns: partition 3 to the exit stage (-1.34 ns), partition 0 to 1 and 2 to 3 (-0.81 and -0.94 ns at ``rin_head[7]``), and the top to partition 0 (-0.13 ns). The views of P5 give a partition's ring outputs the drive of a small buffer (0.84 ns of slew into 0.13 pF at ``rout_data[80]``) and ``rin_head[7]`` 0.14 pF of input capacitance. Run P6 sizes the partition's link drivers for 0.1 pF.

Detailed routing of T8 ran on 4 threads for 3.5 hours: 12,952 violations after the first iteration, 1,334 after the second, 43 in the third, and was then stopped with the session, so the top still has no routed database, GDS or sign-off run. Its next run should use 8 threads and the partition's views of P6.

Runs T9 and T10
---------------

T9 repeated the top from synthesis with the partition's views of P6 and detailed routing on 8 threads. Global routing now took 3 minutes with 0 overflow and no placement failure, and after the tree the flow read setup -1.04 ns (TNS -144 ns), hold +0.03 ns. With P6's stronger link drivers the links from partition 0 to 1 and 2 to 3 now meet shift mode (+0.25 and +0.29 ns). Two shift-mode misses were left, both on links between the top and a partition:

::

   Startpoint: u_part_3 (rising edge-triggered flip-flop clocked by shift_clk3)
   Endpoint: u_exit.u_exit_stage.skid_data[116]$_DFFE_PP_
     1    0.134    0.850    3.061   19.653 ^ u_part_3/rout_valid (xtc_part)
     ...  nand4, then a buffer tree to every data bit of the skid and output registers
                                    -1.042   slack (VIOLATED)

   Startpoint: u_control_bus.ctl_rsp_ready[0]$_DFF_PN0_
   Endpoint: u_part_0 (rising edge-triggered flip-flop clocked by shift_clk0)
                           -1.276   22.255   library setup time
                                    -0.451   slack (VIOLATED)

The link stage loaded its skid data only when a valid beat arrived, so ``rout_valid`` from partition 3, which already takes 3.06 ns from the partition's clock pin into 0.13 pF, fanned out through 1.3 ns of logic to all 144 data bits of the exit stage. In shift mode such a link has 4 ns less the 0.6 ns uncertainty. The link stage now loads its skid data in every cycle in which the skid is empty and the output is held, and only the skid flag depends on valid. T9 was stopped in its first routing iteration, and T10 started again from synthesis with that change.

The second miss lies inside the partition: its output skid for control responses uses ``ctl_rsp_ready`` as the enable of every response data bit, which the view gives as 1.28 ns of setup. The top cannot repair it, and it stays open until the partition is built again.

After the tree T10 reads setup -0.45 ns (TNS -20.9 ns, the control-response link only) and hold +0.04 ns.

Detailed routing of T10 on 8 threads took 88 minutes and ended with 0 violations (11,447 after the first iteration, 1,272, 772, 20, then 0). The flow's final step then stopped twice. It deletes every obstruction before it writes the DEF, and the database reserves the obstructions that hold the notch of the L:

::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

A hook before the final report (``flow/xtc_top/final_report.tcl``) now keeps the reserved ones. Sign-off's netlist reader then refused the final netlist, since the clock gates' delay buffers and the trunk buffers share their names with nets (``Cannot add cell `\gate_delay_22202' because a signal with the same name was already created``). The same hook gives those 70 nets a suffix; on T10 it was applied to the written database, and the GDS, which carries no net names, was kept.

T10's GDS carries P6's partition, the database against whose views the top was routed. Its sign-off run, in all four modes with the partition's P6 views, gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure, equivalence, RTL, SDC, clocks, exceptions, constraints, grid, macros, placement, power, corners, LVS
     - pass
   * - gate simulation, crossings
     - pass in a second run (``--only gatesim,crossings``) once the bench kept the design's assertions off until the first reset and the crossings were listed
   * - setup, func and bist, slow
     - -1.145 ns, 223 endpoints (``u_entry.window_count`` to ``u_tone_input.read_pointer``)
   * - hold, func and bist, fast
     - -0.157 ns, 112 endpoints (control requests into partition 2)
   * - setup, shift, slow
     - -0.46 ns, 96 endpoints (partition 3's ``ctl_rsp_valid`` into the control bus)
   * - hold, shift, slow
     - -4.20 ns, 66 endpoints (``scan_in`` into the partitions' chain heads)
   * - antennas
     - 28 nets, up to a ratio of 403.7
   * - static IR drop, func
     - 1.92% VDD, 2.01% VSS (limit 0.8%)
   * - routing rules
     - not finished within 30 minutes

In the gate simulation of the synthesized top every test stopped at its first clock edge on an assertion inside partition 0 (``xtc_part_input_skid.sv:84``). Gate simulation starts the flip-flops at random values and runs before the first reset, while the RTL runs start them at zero, so an assertion that holds only from a reset on failed on the random state. The bench now turns the design's assertions off until its first reset has been applied, and all 24 gate simulations of both netlists pass.

The shift-mode hold miss on ``scan_in`` comes from the flow's constraints: the flow repairs the top against one SDC in which the five scan clocks stand in phase, so the staggered scan-in budgets of shift mode were never repaired. Flat timing of the same databases, in which the partitions' own clock trees replace the views, reads -0.13 ns there.

Flat timing, stagger and netlist simulations on P6 and T10
-----------------------------------------------------------

``make flat-timing`` read both levels' final netlists and the sign-off runs' extracted parasitics in one OpenSTA session per mode and corner, 223,820 leaf instances with every driver annotated. It fails in every mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func, bist
     - -1.298 (573)
     - -0.266 (38)
     - +2.370
     - -0.249 (326)
   * - shift
     - -1.048 (280)
     - -0.130 (3)
     - +1.635
     - -0.143 (142)
   * - capture
     - +5.363
     - -0.250 (24)
     - +8.910
     - -0.183 (298)

The links of func mode at the slow corner, from the script's report:

::

   crossing                              setup     hold  worst setup path
   entry to partition 0                  5.322   -0.226  u_entry_stages.g_stage[2].u_stage.out_data[141]$_DFFE_PP_/Q -> u_part_0/u_rin.capture_data[141]$_DFF_P_/D
   partition 0 ready to entry            2.049    2.408  u_part_0/u_rin.in_ready$_DFF_PN0_/Q -> u_entry_stages.g_stage[2].u_stage.skid_data[25]$_DFFE_PP_/D
   partition 0 to 1                      4.554    0.616  u_part_0/u_rout.out_data[31]$_DFFE_PP_/Q -> u_part_1/u_rin.capture_data[31]$_DFF_P_/D
   partition 1 ready to 0                3.819    1.401  u_part_1/u_rin.in_ready$_DFF_PN0_/Q -> u_part_0/u_rout.out_data[59]$_DFFE_PP_/D
   partition 1 to corner stage           4.397    1.097  u_part_1/u_rout.out_data[13]$_DFFE_PP_/Q -> u_corner_stage.out_data[13]$_DFFE_PP_/D
   corner stage ready to partition 1     4.194    1.050  u_corner_stage.in_ready$_DFFE_PN1P_/Q -> u_part_1/u_rout.out_data[59]$_DFFE_PP_/D
   corner stage to partition 2           4.522   -0.088  u_corner_stage.out_data[25]$_DFFE_PP_/Q -> u_part_2/u_rin.capture_data[25]$_DFF_P_/D
   partition 2 ready to corner stage     1.770    2.029  u_part_2/u_rin.in_ready$_DFF_PN0_/Q -> u_corner_stage.out_data[17]$_DFFE_PP_/D
   partition 2 to 3                      4.634    0.522  u_part_2/u_rout.out_data[31]$_DFFE_PP_/Q -> u_part_3/u_rin.capture_data[31]$_DFF_P_/D
   partition 3 ready to 2                3.715    1.488  u_part_3/u_rin.in_ready$_DFF_PN0_/Q -> u_part_2/u_rout.out_data[59]$_DFFE_PP_/D
   partition 3 to exit                   3.668    1.213  u_part_3/u_rout.out_data[112]$_DFFE_PP_/Q -> u_exit.u_exit_stage.out_data[112]$_DFFE_PP_/D
   exit ready to partition 3             3.429    1.730  u_exit.u_exit_stage.in_ready$_DFFE_PN1P_/Q -> u_part_3/u_rout.out_data[59]$_DFFE_PP_/D
   control requests                      4.294   -0.266  u_control_bus.ctl_req_data[250]$_DFFE_PP_/Q -> u_part_3/u_ctl_req.capture_data[19]$_DFF_P_/D
   control responses                     1.644    1.144  u_part_1/u_ctl_rsp.out_valid$_DFFE_PN0P_/Q -> u_control_bus.response_word[86]$_DFFE_PP_/D
   reset                                 1.223     none  rst_n -> u_part_3/u_reset_sync.first_stage$_DFF_PN0_/RESET_B
   scan chains                           7.094    0.318  scan_in[6] -> u_part_0/ANTENNA_111/A

The direct links between partitions meet setup and hold. Hold misses lie on the top's stages into partitions 0 and 2 and on the control requests, which the top's flow repaired against the partition's views rather than the partitions' own trees.

``make stagger`` gives 23.4% at both corners (limit 25%): the busiest 2 ns window holds the top's 6,102 scan flops, clocked between 17.85 and 18.19 ns. ``make scan-shift-sim`` shifted a pattern through all 82 chains of the final netlists (partition chains of 311 to 312 flops, the top's of 339). ``make reset-sim`` found all 20 control outputs known through reset and 48 cycles after it. ``make bist-sim`` passed on all twelve SRAMs and found the injected stuck bit exactly in each of them.

Run T11
-------

T11 rebuilt both levels on a new machine. The partition came out of ``make xtc_part-eco`` identical to E3 (72 cells added by the ECO, 88,684 decaps and fill restored, setup +0.07 ns and hold +0.05 ns in the flow), and its full sign-off run, in all four modes, ends in ``SIGNOFF PASS xtc_part: 29 passed``. The top carries five changes read from T10's sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - T10 miss
     - change
   * - hold -4.20 ns on the partitions' ``scan_in`` in shift and capture
     - the flow's constraints budget each partition's chains against its own group's scan clock, in phase and staggered, so that repair sees the hold that the two test modes see
   * - setup -0.46 ns in shift mode on partition 3's ``ctl_rsp_valid``
     - the control bus takes the response word in every cycle (RTL change after the freeze, listed in the specification)
   * - fanout 32 at five gated clock roots
     - after the tree, ``flow/xtc_top/clock_fanout.tcl`` splits any clock buffer with more than 8 sinks by location
   * - static drop 1.92% and 2.01% (limit 0.8%)
     - TopMetal2 straps of 24 um instead of 12, taps spread over the whole edge that each arm's straps reach, TopMetal1 straps of 5 um instead of 2.2 over the top's rows
   * - hold, slew and load misses after routing
     - an ECO stage on the routed top against sign-off's extracted parasitics (``flow/common/eco.tcl``, as for the partition)

The grid change was chosen on a placed trial against the partition's placed abstract, with the drop solved by OpenROAD on each variant of the grid, uniform activity and 38.3 mW for each partition. The largest drop over the inner strips, away from the clock muxes, went from 38 mV (the grid of T10) to 18 mV with the wider straps and spread taps, and to 14 mV with the wider TopMetal1 straps as well. Metal5 straps over the rows were tried too, but the grid generator cannot join Metal1 rails to a layer that runs beside them and stopped (``PDN-0179 Unable to repair all channels``). The trial's absolute figures do not compare with sign-off's, which takes each instance's power from the bench's workload.

To start the top while the partition was still routing, T11 was placed, clocked and routed against views written from the partition's global-routing database (``build/xtc_part/views_grt``, estimated parasitics, the same LEF as E3's), and its ECO, final report and sign-off use E3's routed views. Global routing ended with no overflow (Metal2 20.6%, Metal3 15.8%), and detailed routing on 8 threads took 92 minutes (13,026 violations after the first iteration, 2,090, 1,730, 44, 7, 7, then 0). After the tree the flow read setup -0.64 ns in shift mode and hold +0.05 ns, with 1,043 hold buffers.

The ECO read setup -1.42 ns and hold -2.41 ns against E3's views and the extracted parasitics. Hold repair added 589 buffers, most of them on the partitions' ``scan_in``, whose repair after the tree had placed one delay cell each, and left -0.06 ns. 973 cells were added, moved or resized, both routing passes ended with 0 violations, and three antenna rounds left 0 nets over the ratio.

The setup miss that the ECO could not repair lies on the shift-mode links out of the partitions:

::

   Startpoint: u_part_3 (rising edge-triggered flip-flop clocked by shift_clk3)
   Endpoint: u_control_bus.response_word[198]$_DFF_P_ (clocked by shift_clk4)
                   1.018    0.000   16.138 ^ u_part_3/clk (xtc_part)
     2    0.261    1.639    3.977   20.115 ^ u_part_3/ctl_rsp_data[6] (xtc_part)
     1    0.065    0.122    0.602   20.717 ^ place19564/X (sg13g2_buf_8)
                                    -1.421   slack (VIOLATED)

Each partition's clock pin is driven by its clock mux, an sg13g2_mux2_1 placed 18 um from the pin, and the routed views give the pin 0.16 pF (the placed abstract's tree-less 8.4 pF and the global-routing views' 0.03 pF misled the trial and the flow). The mux then delivers a slew of 1.02 ns at the slow corner, which adds about 1.2 ns to every clock-to-output arc of the view. A stronger mux cell or a buffer behind it changes the partitions' latency, on which the trunks' six extra stages were calibrated, so it is left for the next run.

T11's sign-off run (``-D part_views=build/xtc_part/views``, everything but DRC, with the router's rule check in a run of its own) gave:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - T10
     - T11 after its ECO
   * - setup, func and bist, slow
     - -1.145 ns, 223 endpoints
     - -0.123 ns, 2 endpoints (``u_capture.state[0]`` to the address of capture SRAM 3)
   * - hold, func and bist, fast
     - -0.157 ns, 112 endpoints
     - -0.086 ns, 24 endpoints (the entry stage into partition 0's ``rin_data``)
   * - setup, shift, slow
     - -0.46 ns, 96 endpoints
     - -1.449 ns, 133 endpoints (links out of the partitions, clock-pin slew)
   * - hold, shift
     - -4.20 ns slow, 66 endpoints on ``scan_in``
     - pass
   * - hold, capture, fast
     - as in shift
     - -0.060 ns, 15 endpoints (the entry stage into partition 0)
   * - fanout
     - 32 at five gated clock roots
     - pass
   * - slew and load
     - 4.99 ns, 401.6 fF
     - 5.69 ns and 866.9 fF on the ECO's hold chains
   * - antennas
     - 28 nets
     - 0 nets
   * - routing rules
     - not finished in 30 minutes
     - pass, 33 minutes on 2 threads
   * - LVS, gate simulation (24 runs), crossings, grid, macros
     - pass
     - pass
   * - static drop, func
     - 1.92% VDD, 2.01% VSS
     - 1.007% VDD, 0.914% VSS (12.1 and 11.0 mV at partition 2)
   * - static drop, shift workload
     - 2.07% VDD, 2.13% VSS
     - 1.004% VDD, read from the run's solved voltage file; the VSS solution had not finished when these results were collected
   * - DRC
     - killed for want of memory
     - not run

The hold repair of the ECO met the partitions' ``scan_in`` in shift mode but overshot. It sized for slew and load first and then put chains of up to eleven delay cells on each ``scan_in``, timing the new nets, which the extracted parasitics do not cover, by wire-load models (``EST-0027 no estimated parasitics. Using wire load models``). Routed, such a chain takes up to 17 ns at the slow corner, with 1x buffers and delay cells driving long wires, which is the slew and load miss above. Flat timing shows the overshoot, which the top's own run cannot, since it stops at the partitions' pins: the chains reach the chain heads later than the 20 ns bound of shift mode. The ECO should repair hold in smaller steps, with the new nets estimated from their placement, and size for slew and load after it.

Flat timing, stagger and netlist simulations on E4 and T11
-----------------------------------------------------------

``make flat-timing`` on the final netlists of E4 and T11 and the parasitics of their sign-off runs (224,964 leaf instances, every driver annotated):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func, bist
     - -2.908 (193)
     - -0.234 (24)
     - +2.154
     - -0.139 (92)
   * - shift
     - -4.430 (374)
     - +0.115
     - +1.388
     - +0.017
   * - capture
     - -4.430 (25)
     - -0.133 (8)
     - +5.594
     - -0.106 (67)

The setup misses at the slow corner are the ``scan_in`` chains above (``scan_in[6] -> u_part_0/ANTENNA_111/A``, arriving at 22.9 ns against a bound of 20 ns in func mode), and in shift mode also the direct links from partition 0 to 1 (-0.248 ns) and from 2 to 3 (-0.126 ns), whose launch side suffers the clock-pin slew. Hold misses are on the entry stage into partition 0 (-0.234 ns) and the control requests into partition 3 (-0.112 ns). ``make stagger`` gives 23.4% at both corners (limit 25%). ``make scan-shift-sim`` shifted all 82 chains (partition chains of 311 to 312 flops, the top's of 339), ``make reset-sim`` found all 20 control outputs known through reset and 48 cycles after it, and ``make bist-sim`` passed on all twelve SRAMs with the injected stuck bit found exactly in each.

Run T12
-------

T12 rebuilds the top from synthesis against the partition's routed views (``build/xtc_part/views``, run E4), as ``make signoff`` does, with the changes that T11's reports called for. The partition is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - T11 finding
     - change
   * - each partition's clock pin (0.17 pF) driven by an sg13g2_mux2_1: 1.02 ns of slew, 0.87 ns of delay at the slow corner
     - the five muxes are sg13g2_mux2_2, and in groups 0 to 3 the mux drives an sg13g2_buf_16 at the pin (``flow/xtc_top/tapcell.tcl``)
   * - the partitions' port registers drive the top's wires directly (up to 263 fF, a 4.0 ns arc), and the resizer cannot rebuffer them (``RSZ-0075 makeBufferedNet failed for driver u_part_3/ctl_rsp_data[6]``)
     - an sg13g2_buf_4 at every partition output that leaves for the top, 619 in all (``flow/xtc_top/detail_place.tcl``)
   * - hold buffers from the repair after the tree drove routed wires with up to 3.6 ns of slew
     - slew and load repaired again after the tree's hold repair, then hold once more (``flow/xtc_top/post_cts.tcl``)
   * - static drop 1.007% (VDD) and 0.914% (VSS) at partition 2; the cells beside the north taps already at 0.88%
     - north supply buses with VSS fingers to the edge (specification, section Floorplan)

The grid change was chosen on a copy of T11's routed database with its grid redrawn by a scratch script, solved by OpenROAD's ``analyze_power_grid`` with T11's per-instance power and the new taps. One 40 um bus of each rail read 0.57% on VDD, one of 28 um 0.56% on VDD and 0.54% on VSS with VSS's taps inside the edge, and the grid as built (two 28 um bars a rail, VSS reaching the edge through fingers) 0.61% on VDD and 0.57% on VSS. The 40 um bus was dropped because TopMetal2 needs slits above 30 um, and the inner taps because the chip grid can only reach a tap on the edge. These trial figures are not sign-off's.

With the pin buffers the partitions' trunks were first given no extra stages. The tree's repair then stopped at -1.0 ns of setup on ``u_part_0/ctl_rsp_ready``, a shift-mode link from group 4 into partition 0 (4 ns), and its hold repair put 2,329 buffers in, with delay cells on the links out of partition 3. Two causes were read from that database:

- The registers that feed partition 0 stood a mean 1.4 mm from its pins, behind the placer's own repair buffers, since timing-driven placement weighs their other loads as much. A hook after global placement moved every top register that drives a partition input to its pin and removed the buffers between them (605 registers, 476 buffers).
- The partitions' registers were early. With equal trunks the placed estimate gave partition pins at 3.2 ns and the top's registers at a mean of 5.9 ns (slow; 1.8 and 3.3 ns fast). On T11's database the same estimate reads the top's registers 0.8 ns later than its extracted parasitics do and the partition pins 0.6 ns later, so the six extra trunk stages stay: the clock pin buffer takes off about what T11 was late.

With six extra stages the estimate puts the partitions' registers about 0.3 ns (slow) and 0.2 ns (fast) ahead of the top's mean, and the tree's repair ended at -0.29 ns of setup and +0.05 ns of hold with 1,409 and 122 hold buffers. Global routing of that database then overflowed: 11,363 overflows (Metal3 6,859, Metal2 3,041), in the end strip east of partition 0 and along the partitions' north edges. Each moved register had left its enable mux behind, so every bit of the entry stage ran two long wires, data in and the register's output back to the mux. With the mux moved along, global routing still overflowed at the same place (20,000 markers at its 20th extra iteration): 601 of the 605 registers also feed other logic of their stage (``u_part_0/ctl_req_data[0] -> _17341_ B`` and so on), which stays behind, so every bit still runs two long wires. The hook was removed, and the links from group 4 into partition 0 keep their long wires until the RTL gives them registers of their own.

T12 was then placed and clocked again without the hook.

Placed and clocked again without the hook, T12 has 619 output buffers at the partitions' pins and 20-stage trunks to the partitions (14 to group 4). The tree's repair ended at -0.35 ns of setup and +0.05 ns of hold over all four modes' relations, with 1,046 and 53 hold buffers (T11: 1,043), and global routing ended with no overflow (Metal2 21.1%, Metal3 16.5%; T11: 20.6% and 15.8%). On the clocked database, with placement parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - T11 sign-off (extracted)
     - T12 after the tree (estimated)
   * - slew at the partitions' clock pins
     - 1.02 ns
     - 0.085 ns
   * - shift setup, partition 3 into group 4 (exit stage, control responses)
     - -1.449 ns
     - -0.46 ns
   * - shift setup, group 4 into partition 0 (``ctl_rsp_ready``, ``rin_data``)
     - met
     - -0.13 ns
   * - func setup, ``clk``
     - -0.123 ns
     - +0.06 ns
   * - partitions' clock pins against the top's registers (func, mean arrival)
     - pins 4.1 ns, top 4.9 ns
     - pins 4.3 ns, top 5.9 ns (fast: 2.4 and 3.3 ns)

Each partition's own tree adds 1.15 to 1.52 ns behind its pin at the slow corner and 0.54 to 0.73 ns at the fast one (its routed netlist and parasitics, sharp edge at the pin), so on this estimate the partitions' registers lead the top's mean by about 0.3 and 0.2 ns. A first detailed route was stopped in its third iteration to land the flow changes. The second ran to the end on 8 threads in 76 minutes (4,708 mm of wire, 238,940 vias) and left 30 nets over the antenna ratio, which the ECO cleared.

ECO and sign-off
~~~~~~~~~~~~~~~~

The ECO read sign-off's extracted parasitics of the routed database:

.. code-block:: text

   worst slack max -0.48
   worst slack min -1.53
   xtc_diode_298/A                         2.51    3.22   -0.71 (VIOLATED)
   [INFO RSZ-0038] Inserted 57 buffers in 82 nets.
       final |       0 |     158 |        0 |      0 |    64 |    +0.0% |   -0.370 | ...
   [INFO RSZ-0032] Inserted 198 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The sign-off run of the top after the ECO (``signoff run signoff/xtc_top.toml``, partition views of run E4) gives, per mode and corner, the worst slack in ns and the number of failing endpoints:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold typical
     - hold fast
     - T11 (worst miss)
   * - func, bist
     - +0.267
     - +2.635
     - +0.186
     - +0.063
     - -0.027 (5)
     - setup -0.123, hold -0.086
   * - shift
     - -0.444 (32)
     - +1.683
     - +0.186
     - +0.074
     - +0.011
     - setup -1.449
   * - capture
     - +3.892
     - +8.849
     - +0.186
     - +0.074
     - +0.011
     - hold -0.060

The clock-pin buffer took the partitions' clock-pin slew from 1.02 to 0.086 ns, and with it the func setup miss and the shift misses on the direct links 0 to 1 and 2 to 3 and on the control responses. What is left:

- Shift setup, partition 3 into the exit stage (32 endpoints). ``u_part_3/rout_data[13]`` leaves the partition 2.81 ns after its clock pin, and the exit stage's enable and select logic (``_22261_`` sg13g2_o21ai_1, 0.55 ns, then a nand2 and another o21ai) takes 1.3 ns before the register within the 4 ns between the two groups' edges. The partition's output arc is its own and only a register of the top's with no logic before it can meet the window. The ECO's resizing took -0.477 ns to -0.370 ns.
- Hold at the fast corner, the entry stage into partition 0's ``rin_data`` (5 endpoints, at most 0.027 ns), which the ECO left at -0.02 ns against its 0.05 ns margin.
- Slew and load on 29 pins (6.31 ns at ``xtc_diode_310/A``, 939 fF at ``wire23745/X``), on the scan nets into partition 0 and on four pins of capture SRAMs 2 and 3. The scan ports stand on the south edge of the corner square and partition 0's scan pins face the strip 4 mm away, so the repair's buffers fall over partition 1, where no row is, and the legalizer moves them back to the corner square's edge (``wire23745`` sg13g2_buf_1 at (1422, 975) drives ``u_part_0/scan_in[9]`` at (4400, 1296)). The ECO's own repair made it worse, from 3.22 ns to 6.31 ns, because its new buffers were moved the same way (largest move 1,384 um).

T12 after its ECO has 716,759 um2 of cells, 52.1% of the L placed and 52.5% expected final. The floorplan check on the routed database fails one target: group 4's two trunks end 181 um from its mux (``trunk_clk_22522`` at (1968.0, 2657.3), the mux at (2066.9, 2740.5)), since detailed placement after the tree's repair moved cells by up to 715 um in that dense area. Placed, the check passes.

The project's own checks on T12 and E4: ``make scan-shift-sim`` shifted all 82 chains, ``make reset-sim`` found all 20 control outputs known, ``make bist-sim`` passed 13 runs with each injected bit found in its SRAM, and ``make stagger`` gives 23.4% at both corners. ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - func, bist
     - -0.796 (95)
     - +0.141
     - +2.302
     - -0.058 (50)
   * - shift
     - -2.186 (170)
     - +0.141
     - +1.652
     - -0.020 (9)
   * - capture
     - -2.186 (7)
     - +0.141
     - +6.264
     - -0.051 (26)

The setup misses of func and capture are the slow scan nets above (``scan_in[9] -> u_part_0/...value[12]$_DFF_P_/SCD`` and, in func mode, the 20 ns bound on ``scan_in`` to a diode inside partition 0). In shift mode the flat session also reads the links with the partitions' netlists in place of their views: partition 3 to the exit stage -0.739 ns, control responses -0.352 ns, partitions 0 to 1 and 2 to 3 -0.133 ns each, control requests -0.130 ns and the entry stage -0.011 ns. The hold misses are on the entry stage into partition 0 and the control requests into partitions 1 and 3.

The static drop is 0.70% on VDD and 0.63% on VSS in the functional workload (T11: 1.007% and 0.914%) and the same in the shift workload (``signoff/xtc_top-shift.toml`` with ``--only parasitics,power,ir``, 225.2 mW), worst at partition 2's supply pins, against 0.8%. The shift run's first VSS solution was stopped by the machine running out of memory beside the top's DRC, and the figures are from a second run. LVS passes, and the router's rule check of the whole L passes (6 of 6 items, 2 h 55 min into the run). The run's verdict is ``SIGNOFF FAIL xtc_top: 25 passed; failed: ir, levels; open: drc, slack, electrical``: ir failed only because its pending row from T11 had nothing left to cover, and levels because the partition's shift-workload run of E4 failed its record check (``runs/signoff.csv has no row for xtc_part-shift``).

The top's DRC ran for the first time. A first attempt on T11's GDS with the kit's extra rules was stopped after 20 minutes, when its six extra decks held 38 GB beside T12's detailed routing, and a second without them found nothing in the front-end and well decks before it was stopped for T12's own run. The sign-off configuration of the top now leaves the extra rules out (``decks.extra_rules = false``), as a release run of a block of over 10,000 cells does. On T12 the main decks took about 55 minutes and broke two rules, both of TopVia2:

.. code-block:: text

   fail rule/TV2.a: 1490 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (2404.10, 4679.93) ...
   fail rule/TV2.b: 1928 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (2404.10, 4686.30) ...

Every marker lies under the two VSS bars of the north bus (y 4639.8 to 4699.1 um). The north-south VSS straps run up to the top of the upper bar, and ``flow/xtc_top/supply.tcl`` lays TopVia2 arrays over every overlap of a TopMetal1 shape with a TopMetal2 shape of its rail, so each TopMetal1 strap under a bar got one set of arrays for the strap and another for the bar, tiled from different origins. On the floorplan database 224 pairs of VSS arrays overlap, all in that band, and none of VDD's, whose straps end short of the VSS bars.

Run T13, placement to global route
----------------------------------

T13 takes the two layout faults of T12 back to the stages that made them and was run as far as global routing, in a build of its own from T12's synthesis and floorplan inputs.

- ``flow/xtc_top/supply.tcl``: a north-south strap that runs into a bus of its own rail gets no TopVia2 arrays where it overlaps the bus, so the bus's arrays are the only ones there. The floorplan database has 14,253 arrays against T12's 14,317, and no two arrays of a rail overlap (T12: 224 pairs of VSS, y 4639.8 to 4692.7 um).
- ``flow/xtc_top/detail_place.tcl``: before the partitions' outputs are buffered, each of the 128 partition scan nets loses the repair buffers between its partition pin and its port (or the port's own buffer) and gets sg13g2_buf_4 every 500 um on a path through the strip's corner, the path that the clock trunks take (``FLW-0959 128 partition scan nets buffered through the strip, 293 repair buffers removed``).

On the placed databases, the longest distance that one driver of a partition scan net spans:

.. list-table::
   :header-rows: 1

   * - figure
     - T12
     - T13
   * - longest span, all 128 nets
     - 4,365 um (``u_part_0/scan_in[4]``)
     - 1,276 um (``u_part_2/scan_in[15]``)
   * - median of each net's longest span
     - 2,440 um
     - 509 um
   * - worst hold at global route (flow SDC, global-routing parasitics, slow corner)
     - -1.57 ns (``u_part_0/scan_in[5]``, scan_clk0)
     - -0.02 ns
   * - worst setup at global route
     - -0.79 ns
     - -0.52 ns
   * - global-route overflow
     - 0
     - 0 (Metal2 20.6%, Metal3 16.6%)

T12's scan nets into partition 0 were so slow at the tree's hold repair that they met hold there and missed it by 1.57 ns once the router's wires replaced the placement estimate, which is why its ECO put long delay chains on them. The tree's repair of T13 ended at -0.35 ns of setup, as T12's, on the shift-mode exit stage, and at +0.05 ns of hold with 1,130 hold buffers (T12: 1,099). T13 places 626,166 um2 of cells, 51.6% of the L, 52.0% expected final, and the floorplan check passes every target on its placed database, the clock muxes included; ``make xtc_top-early`` passes. The slew at the scan pins is not judged at global route: on T12 the same estimate showed no slew over the limit where the extracted sign-off run found 6.31 ns. T13's detailed routing, ECO and sign-off are still to be run; the shift-mode exit stage needs a register of the top's with no logic before it, which is an RTL change.
