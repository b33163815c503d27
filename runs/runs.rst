Runs
====

Each row is a run that reached a stage and decided something. Figures are at the slow corner (1.08 V, 125 C) in func mode with ideal clocks, 5% OCV and the specification's uncertainty, read from the flow's own reports. Hold is at the fast corner. Areas count standard cells only. Records of the runs are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - xtc_part
     - placement
     - -0.90
     - n/a
     - not read
     - not routed
     - not routed
     - 824,000
     - *Partition, first placement*
   * - P2
     - xtc_part
     - placement
     - -0.27
     - -18.51
     - +0.01
     - not routed
     - not routed
     - 709,895
     - *Partition, first placement*
   * - T1
     - xtc_top
     - placement
     - -0.24
     - -0.24
     - -0.26
     - not routed
     - not routed
     - not read
     - *Top, first placement*
   * - T2
     - xtc_top
     - placement
     - -1.53
     - -4.51
     - -0.26
     - not routed
     - not routed
     - 573,926
     - *Top, first placement*
   * - T3
     - xtc_top
     - placement
     - -1.60
     - -5.91
     - -0.26
     - not routed
     - not routed
     - not read
     - *Top, first placement*
   * - P3
     - xtc_part
     - clock tree
     - -0.85
     - -84.0
     - +0.05
     - not routed
     - not routed
     - not read
     - *Partition, clock tree and routing*
   * - P4
     - xtc_part
     - global route
     - -0.10
     - not read
     - not read
     - 0
     - stopped for an RTL change
     - not read
     - *Partition, clock tree and routing*
   * - T4
     - xtc_top
     - placement
     - +0.06
     - 0
     - -0.25
     - not routed
     - not routed
     - not read
     - *Top, second placement and clock trunks*
   * - T5
     - xtc_top
     - placement
     - -0.07
     - -0.07
     - -0.25
     - not routed
     - not routed
     - not read
     - *Top, second placement and clock trunks*
   * - T6
     - xtc_top
     - placement
     - -0.02
     - -0.02
     - -0.27
     - not routed
     - not routed
     - not read
     - *Top, second placement and clock trunks*
   * - P5
     - xtc_part
     - GDS
     - -0.02 (global route)
     - not read
     - +0.05 (repair margin)
     - 0
     - 0 (router); 6 antenna nets
     - 741,211
     - *Partition, clock tree and routing*
   * - T7
     - xtc_top
     - global route (failed)
     - -1.34 (flow constraints, after the tree)
     - -204
     - -0.01
     - 17,103
     - not routed
     - not read
     - *Top, second placement and clock trunks*
   * - P6
     - xtc_part
     - GDS, sign-off
     - -0.34 (sign-off)
     - -1.89
     - -0.03 (sign-off)
     - 0
     - 0 (router and deck); 14 antenna nets
     - 742,329
     - *Partition, clock tree and routing*
   * - T8
     - xtc_top
     - detailed route (stopped)
     - -1.34 (flow constraints, after the tree)
     - -177.5
     - +0.03
     - 0
     - 43 after 3 iterations
     - 707,714 at global route
     - *Top, clock tree and routing*
   * - T9
     - xtc_top
     - detailed route (stopped)
     - -1.04 (flow constraints, after the tree)
     - -144.3
     - +0.03
     - 0
     - not finished
     - not read
     - *Top, clock tree and routing*
   * - T10
     - xtc_top
     - GDS, sign-off
     - -1.145 (sign-off)
     - -97.7 (sign-off)
     - -0.157 (sign-off)
     - 0
     - 0 (router)
     - 700,048
     - *Top, clock tree and routing*
   * - E1
     - xtc_part
     - ECO on P6 (stopped)
     - -0.34 before, +0.072 after repair (flow)
     - n/a
     - +0.05 after repair (flow)
     - n/a
     - 1 Metal1 short after 60 iterations
     - n/a
     - *Partition, clock tree and routing*
   * - E2
     - xtc_part
     - ECO on P6 (stopped in its fill step)
     - +0.072 after repair (flow)
     - n/a
     - +0.05 after repair (flow)
     - n/a
     - 0 (router); 1 antenna net
     - n/a
     - *Partition, clock tree and routing*
   * - E3
     - xtc_part
     - ECO on P6, GDS, sign-off
     - +0.07 (flow)
     - n/a
     - +0.05 (flow)
     - n/a
     - 0 (router); 0 antenna nets
     - n/a
     - *Partition, clock tree and routing*
   * - E4
     - xtc_part
     - E3 rebuilt from synthesis, GDS, sign-off
     - +0.019 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 (router, DRC)
     - 743,400
     - *Partition, clock tree and routing*
   * - T11
     - xtc_top
     - GDS, ECO, sign-off without DRC
     - -1.449 (sign-off, shift); func -0.123
     - -40.7 (shift, sign-off)
     - -0.086 (sign-off)
     - 0
     - 0 (router, after the ECO)
     - 719,520
     - *Top, clock tree and routing*
   * - T12
     - xtc_top
     - GDS, ECO, sign-off
     - -0.444 (sign-off, shift); func +0.267
     - -4.755 (shift, sign-off)
     - -0.027 (sign-off)
     - 0
     - 0 (router, after the ECO)
     - 716,759
     - *Top, clock tree and routing*
   * - T13
     - xtc_top
     - global route
     - -0.52 (global-route estimate, flow SDC); -0.35 after the tree
     - -2.31 (flow, after the tree)
     - -0.02 (global-route estimate)
     - 0
     - not routed
     - 626,166 (placed)
     - *Top, clock tree and routing*
   * - T14
     - xtc_top
     - GDS, ECO, sign-off
     - -0.096 (sign-off, func and bist, 1 endpoint); shift +0.608
     - -0.096 (func, sign-off)
     - +0.050 (sign-off)
     - 0
     - 0 (router, after the ECO; DRC)
     - 728,291
     - *Top, closure*
   * - T15
     - xtc_top
     - GDS, ECO, sign-off
     - +0.192 (sign-off, func and bist); shift +0.222
     - 0
     - +0.088 (sign-off)
     - 0
     - 0 (router, after the ECO)
     - 717,508
     - *Top, closure*
   * - T16
     - xtc_top
     - ECO of T15 again, partial sign-off
     - +0.191 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - not run
     - not measured
     - *Top, closure*
   * - T17
     - xtc_top
     - ECO of T15 with the hook complete, partial sign-off
     - not read
     - not read
     - not read
     - 0
     - not run
     - not measured
     - *Top, closure*
   * - T18
     - xtc_top
     - ECO of T15 with the gate-area antenna rounds, sign-off
     - +0.170 (sign-off, func and bist); shift +0.246
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (router, after the ECO; DRC)
     - 720,208
     - *Top, closure*
   * - R1
     - xtc_part
     - rebuild from an empty build folder to the ECO, sign-off in both workloads
     - +0.019 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 (router, DRC)
     - 743,400
     - *Top, closure*
   * - R1
     - xtc_top
     - rebuild from an empty build folder to the ECO, sign-off
     - +0.170 (sign-off, func and bist); shift +0.246
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (router, DRC)
     - 720,208
     - *Top, closure*
   * - R2
     - xtc_part
     - ``make signoff`` from a clean clone of 6bcbfdd, uninterrupted; databases equal to R1's
     - +0.019 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 (router, DRC)
     - 743,400
     - *Release runs*
   * - R2
     - xtc_top
     - as above, both workloads and the project's own checks
     - +0.170 (sign-off, func and bist); shift +0.246
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (router, DRC)
     - 720,208
     - *Release runs*
   * - A1
     - xtc_part
     - R1 from its clock tree with a diode beside each gate that an input drives, ECO, sign-off (FAIL slack)
     - -0.068 (sign-off, func and bist)
     - -0.117 (sign-off)
     - +0.053 (sign-off)
     - 0
     - 0 (router, DRC)
     - 744,740
     - *Release runs*
   * - A1
     - xtc_top
     - against A1's partition views, to the ECO; strict antenna deck, no sign-off run
     - +0.13 (flow, after the ECO)
     - not read
     - not read at sign-off
     - 0
     - 0 (router)
     - not read
     - *Release runs*
   * - A2
     - xtc_part
     - tied reset pins share ties, A1's port diodes, two ECO rounds; sign-off runs stopped after their timing
     - -1.553 (sign-off timer, func and bist)
     - not read
     - not read at sign-off
     - 0
     - 0 (router)
     - 716,605
     - *Partition area, port diodes and the ECO*
   * - A3
     - xtc_part
     - A2's routed database, ECO with the diodes held off their nets and setup by sizing; first round only
     - -0.083 (sign-off timer on the first round's extraction)
     - not read
     - +0.051 (sign-off timer, first round)
     - 0
     - 0 (router)
     - not read
     - *Partition area, port diodes and the ECO*
   * - A4
     - xtc_part
     - from its floorplan with the SDC correction, both ECO rounds, sign-off in both workloads (FAIL slack)
     - -0.083 (sign-off, func and bist)
     - -0.239 (sign-off)
     - +0.028 (sign-off)
     - 0
     - 0 (router, DRC)
     - 718,510
     - *Partition area, port diodes and the ECO*
   * - A5
     - xtc_part
     - A4's routed database, both ECO rounds with swapped nets routed again, sign-off
     - -0.083 (sign-off timer, func and bist)
     - -0.239 (sign-off timer)
     - +0.028 (sign-off timer)
     - 0
     - 0 (router)
     - 718,510
     - *Partition area, port diodes and the ECO*
   * - R3
     - xtc_part
     - from synthesis after the RTL repairs, first ECO, sign-off in func
     - -0.218 (sign-off, func and bist)
     - not read
     - +0.058 (sign-off)
     - 0
     - 0 (router)
     - 744,633
     - *Rebuild R3*
   * - R3
     - xtc_part
     - first ECO's routed database, ECO again with the SRAM clock pins' setup uncertainty, sign-off in both workloads (SIGNOFF PASS)
     - +0.001 (sign-off, func and bist)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0 (router, DRC)
     - 744,637
     - *Rebuild R3*
   * - R3
     - xtc_top
     - from synthesis against the first ECO's partition views, ECO, sign-off in func (stopped; electrical failed on two items)
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
     - *Rebuild R3*
   * - R3
     - xtc_top
     - the same routed database, ECO again with the drivers of the SRAM inputs sized on the extracted wires and the scan inputs buffered, sign-off in func
     - +0.262 (sign-off, func and bist)
     - 0
     - +0.046 (sign-off)
     - 0
     - 0 (router, DRC)
     - 725,987 (placed cells)
     - *Rebuild R3*
   * - R4
     - xtc_top
     - from floorplan with the grid fed from both ends of each arm and the frozen notch, ECO, sign-off in func (stopped; electrical failed on one port driver at 315.6 fF)
     - met (sign-off, 78 of 78 items; the run's figures were not kept)
     - 0
     - met (sign-off)
     - 0
     - 0 (router)
     - not read
     - *Rebuild R4*
   * - R4
     - xtc_top
     - the same routed database, ECO again with drivers sized from 240 fF of load, sign-off in both workloads
     - +0.129 (sign-off, func and bist)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (router, DRC)
     - 727,578
     - *Rebuild R4*
   * - R5
     - xtc_part
     - ``make signoff`` from an empty build folder at the content of 02e9807, synthesis to sign-off in both workloads and ``--release``
     - +0.001 (sign-off, func and bist)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0 (router, DRC)
     - 744,637
     - *Rebuild R5*
   * - R5
     - xtc_top
     - the same ``make signoff``, synthesis to sign-off in both workloads
     - +0.129 (sign-off, func and bist)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (router, DRC)
     - 727,578
     - *Rebuild R5*
   * - R6
     - xtc_top
     - the top laid out again with five taps a rail on the west and north edges, floorplan to sign-off in both workloads, against R5's partition
     - +0.174 (sign-off, func and bist)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0 (router, DRC)
     - 727,707
     - *Rebuild R6*
   * - R7
     - xtc_part
     - both levels from an empty build folder; diodes beside the partition's input gates and SRAM inputs, ECO in two rounds; the top stopped in detailed routing
     - +0.076 (sign-off, func and bist)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (router, DRC)
     - 747,600
     - *Rebuild R7*
   * - R7
     - xtc_top
     - against R7's partition, synthesis to sign-off in both workloads; diodes beside the capture SRAM inputs, ECO in two rounds, the second against the first's extraction
     - +0.322 (sign-off, func and bist)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0 (router, DRC)
     - 729,169
     - *Rebuild R7*
