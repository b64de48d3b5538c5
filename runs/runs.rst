Runs
====

Every run that decided something, at full size (four lanes, twelve macros). Slack is
at the slow corner (ss, 1.60 V, 100 C) with the functional constraints, 5% OCV and the
specification's uncertainties; before the clock tree it uses ideal clocks and
placement parasitics. Overflow is the global router's count of tracks over capacity.
Area is the logic cell area (the macros add 3.41 mm2).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - synth-1
     - 97c1c4c
     - synthesis
     - -1.38 (estimate)
     - -387
     - not run
     - not run
     - not run
     - 0.68
     - `first_synthesis.rst`
   * - place-1
     - 97c1c4c
     - placement
     - -6.51
     - -1408
     - not run
     - not run
     - not run
     - not read
     - `placement.rst`
   * - place-2
     - 7c44860
     - placement
     - -1.27
     - -44.3
     - not run
     - not run
     - not run
     - not read
     - `placement.rst`
   * - place-3
     - d027ac3
     - placement
     - 0.00
     - 0.0
     - not run
     - not run
     - not run
     - not read
     - `placement.rst`
   * - place-4
     - 9796f37
     - placement
     - -1.105
     - -72.7
     - not run
     - 99,193 (13% of the die)
     - not run
     - not read
     - `placement.rst`
   * - place-5
     - bed7626
     - placement
     - -0.384
     - -4.5
     - not run
     - not run
     - not run
     - not read
     - `rtl_timing.rst`
   * - place-6
     - df6298f
     - placement
     - +0.796
     - 0.0
     - not run
     - not run
     - not run
     - not read
     - `rtl_timing.rst`
   * - layout-1
     - 9796f37
     - placement
     - -0.437
     - -3.0
     - not run
     - 33,906 (3.8%)
     - not run
     - not read
     - `layout.rst`
   * - layout-3
     - working tree after bed7626
     - placement
     - -1.378
     - -15.6
     - not run
     - 12,033 (0.7%)
     - not run
     - not read
     - `layout.rst`
   * - layout-4
     - working tree after bed7626
     - clock tree
     - -2.45
     - not read
     - not run
     - not run
     - not run
     - not read
     - `layout.rst`
   * - layout-5
     - working tree after bed7626
     - clock tree
     - +0.207
     - 0.0
     - +0.053
     - not run
     - not run
     - not read
     - `layout.rst`
   * - layout-6
     - working tree after bed7626
     - detailed route
     - not read
     - not read
     - not read
     - 930
     - 1,713 off-grid, 1,131 antenna
     - not read
     - `layout.rst`
   * - layout-8
     - working tree after bed7626
     - GDS
     - -0.567 (sign-off)
     - not read
     - -0.398 (shift, sign-off)
     - 4,208 (0.4%)
     - 0
     - not read
     - `layout.rst`
   * - layout-10
     - working tree after bed7626
     - GDS
     - met (sign-off)
     - 0.0
     - -0.281 (shift)
     - 2,576
     - 0
     - not read
     - `layout.rst`
   * - layout-12
     - df6298f
     - GDS
     - -0.808 (sign-off)
     - not read
     - not read
     - not read
     - 0
     - not read
     - `layout.rst`
   * - layout-13
     - df6298f
     - GDS
     - +0.221 (sign-off)
     - 0.0
     - -0.213 (shift, sign-off)
     - 2,530 (0.2%)
     - 0
     - 1.05 (all cells)
     - `layout.rst`
   * - layout-14
     - df6298f
     - GDS
     - +0.161
     - not read
     - +0.081
     - not read
     - 0
     - not read
     - `clock_trees.rst`
   * - layout-15
     - df6298f
     - GDS
     - +0.110 (sign-off)
     - 0.0
     - +0.085 (sign-off)
     - 1,587
     - 0
     - not read
     - `clock_trees.rst`
   * - layout-16
     - df6298f
     - GDS
     - +0.005
     - 0.0
     - +0.089
     - not read
     - 0
     - not read
     - `clock_trees.rst`
   * - layout-17
     - df6298f
     - GDS
     - -2.229
     - not read
     - +0.089
     - not read
     - 0
     - not read
     - `clock_trees.rst`
   * - layout-18
     - df6298f
     - routed, final DEF
     - +0.003
     - 0.0
     - +0.095
     - not read
     - 0
     - not read
     - `routed_repair.rst`
   * - layout-19
     - df6298f
     - routed, final DEF
     - +0.039
     - 0.0
     - +0.095
     - 4,401
     - 0
     - not read
     - `routed_repair.rst`
   * - layout-20
     - df6298f
     - routed, final DEF
     - +0.009
     - 0.0
     - +0.096
     - 4,401
     - 0
     - not read
     - `routed_repair.rst`
   * - layout-21
     - df6298f
     - routed, final DEF
     - +0.173
     - 0.0
     - +0.107
     - 3,945
     - 0
     - not read
     - `routed_repair.rst`
   * - layout-22
     - df6298f
     - GDS
     - +0.015
     - 0.0
     - +0.108
     - 4,090
     - 0
     - not read
     - `routed_repair.rst`
   * - layout-23
     - df6298f
     - routed, final DEF
     - +0.006
     - 0.0
     - +0.108
     - not read
     - not read
     - not read
     - `routed_repair.rst`
   * - layout-24
     - df6298f
     - routed, final DEF
     - +0.006
     - 0.0
     - +0.098
     - 3,618
     - 0
     - not read
     - `routed_repair.rst`
   * - layout-25
     - df6298f
     - GDS
     - +0.131 (sign-off)
     - 0.0
     - +0.104 (sign-off)
     - not read
     - not read
     - not read
     - `routed_repair.rst`
   * - layout-26
     - df6298f
     - GDS
     - +0.137 (sign-off)
     - 0.0
     - +0.104 (sign-off)
     - 4,090
     - 0
     - not read
     - `routed_repair.rst`, `signoff.rst`
   * - layout-27
     - mux wrapper at drive 8 (not landed)
     - GDS
     - +0.005 (flow)
     - 0.0
     - +0.099 (flow)
     - not read
     - 0
     - not read
     - `read_strips_clock_muxes.rst`
   * - layout-28
     - df6298f
     - ECO on layout-26
     - +0.012 (flow)
     - 0.0
     - +0.108 (flow)
     - 4,090
     - 0
     - not read
     - `read_strips_clock_muxes.rst`
   * - layout-29
     - df6298f
     - GDS
     - +0.018 (flow)
     - 0.0
     - +0.080 (flow)
     - not read
     - 0
     - not read
     - `read_strips_clock_muxes.rst`
   * - layout-30
     - df6298f
     - GDS
     - +0.067 (sign-off)
     - 0.0
     - +0.025 (sign-off)
     - 2,805
     - 0
     - 0.999 (sign-off)
     - `read_strips_clock_muxes.rst`, `signoff.rst`
   * - layout-31
     - df6298f
     - ECO on layout-30
     - +0.002 (flow)
     - 0.0
     - +0.090 (flow)
     - 2,805
     - 0
     - not read
     - `read_strips_clock_muxes.rst`
   * - place-55a
     - df6298f
     - placement
     - -2.211
     - -57.4
     - not run
     - 136,956
     - not run
     - not read
     - `floorplan_55.rst`
   * - place-55b
     - df6298f
     - placement
     - -1.414
     - -11.4
     - not run
     - 103,053
     - not run
     - not read
     - `floorplan_55.rst`
   * - place-55c
     - df6298f
     - placement
     - -1.021
     - -7.67
     - not run
     - 109,546
     - not run
     - not read
     - `floorplan_55.rst`
   * - place-55d
     - df6298f
     - placement
     - -0.117
     - -0.117
     - not run
     - 38,271
     - not run
     - not read
     - `floorplan_55.rst`
   * - layout-32
     - df6298f
     - GDS
     - not read
     - not read
     - not read
     - not read
     - 8
     - not read
     - `clock_plan.rst`
   * - layout-33
     - df6298f
     - GDS
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - `clock_plan.rst`
   * - layout-34
     - df6298f
     - GDS
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - `clock_plan.rst`
   * - layout-35
     - 720ce1d
     - GDS
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - `clock_plan.rst`
   * - layout-36
     - 720ce1d
     - GDS
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - `clock_plan.rst`
   * - layout-37
     - 720ce1d
     - GDS
     - +0.022 (flow)
     - 0.0
     - +0.122 (flow)
     - 3,378
     - 0
     - not read
     - `clock_plan.rst`, `read_select.rst`
   * - layout-38
     - 720ce1d
     - GDS
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - `clock_plan.rst`
   * - layout-39
     - 720ce1d
     - GDS (make signoff, 25f11bc)
     - +0.116 (sign-off)
     - 0.0
     - +0.112 (sign-off)
     - 3,378
     - 0
     - 0.987 (sign-off)
     - `signoff.rst`
   * - layout-40
     - 9e3f18c
     - GDS (make signoff, 30d5f53)
     - +0.091 (sign-off)
     - 0.0
     - +0.062 (sign-off)
     - 6,023
     - 0
     - 0.992 (sign-off)
     - `signoff.rst`, `clock_plan.rst`
   * - place-55e
     - 9e3f18c
     - detailed route (no fence)
     - not read
     - not read
     - not read
     - 2,764 (placement)
     - 0
     - not read
     - `edge_rows.rst`
   * - place-55f
     - 9e3f18c
     - placement, density 0.56 / 0.70
     - not read
     - not read
     - not run
     - 13,561 / 3,565
     - not run
     - not read
     - `edge_rows.rst`
   * - place-55h
     - 9e3f18c
     - placement
     - not read
     - not read
     - not run
     - 13,850
     - not run
     - not read
     - `edge_rows.rst`
   * - place-55i
     - 9e3f18c
     - placement
     - not read
     - not read
     - not run
     - 29,736
     - not run
     - not read
     - `edge_rows.rst`
   * - layout-41
     - 9e3f18c
     - last repairs (stopped, RSZ-3003)
     - -0.255 (route)
     - not read
     - +0.007 (route)
     - 4,722 (route)
     - 0 (route)
     - not read
     - `edge_rows.rst`
   * - layout-42
     - 9e3f18c
     - last repairs (stopped)
     - -3.468 (route)
     - -841.4 (route)
     - +0.072 (route)
     - not read
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-43
     - 9e3f18c
     - last repairs (stopped)
     - -1.632 (route)
     - not read
     - +0.038 (route)
     - not read
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-44
     - 9e3f18c
     - last repairs (stopped)
     - -1.040 (route)
     - not read
     - +0.016 (route)
     - 36,889 (route)
     - 0 (route)
     - not read
     - `edge_rows.rst`
   * - layout-45
     - 9e3f18c
     - final
     - -2.479 (last repairs)
     - not read
     - +0.117 (last repairs)
     - 8,057 (route)
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-46
     - 9e3f18c
     - last repairs (stopped)
     - -4.192 (last repairs)
     - not read
     - +0.121 (last repairs)
     - 11,472 (route)
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-47
     - 9e3f18c
     - last repairs (stopped)
     - -0.761 (route)
     - not read
     - +0.089 (route)
     - 9,513 (route)
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-48
     - 9e3f18c
     - final
     - -0.112
     - -0.417
     - +0.118
     - not read
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-49
     - 9e3f18c
     - last repairs (stopped)
     - -0.594 (route)
     - not read
     - not read
     - 8,380 (route)
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-50
     - 9e3f18c
     - last repairs (stopped, extraction)
     - +0.147 (route)
     - 0.0 (route)
     - +0.101 (route)
     - 11,658 (route)
     - 0 (route)
     - not read
     - `edge_rows.rst`
   * - layout-51
     - 9e3f18c
     - last repairs (stopped)
     - -0.416 (route)
     - not read
     - +0.088 (route)
     - 20,045 (route)
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-52
     - 9e3f18c
     - final
     - -0.495 (last repairs)
     - not read
     - +0.124 (last repairs)
     - 20,822 (route)
     - 0 (route)
     - not read
     - `edge_rows.rst`
   * - layout-53
     - 9e3f18c
     - GDS (make signoff, d62d4ee)
     - -0.330 (sign-off)
     - -0.482 (sign-off)
     - +0.115 (sign-off)
     - 20,822 (route)
     - 0
     - 1.022 (sign-off)
     - `edge_rows.rst`, `signoff.rst`
   * - layout-54
     - 9e3f18c
     - final
     - -0.211
     - -0.368
     - +0.124
     - not read
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-55
     - 9e3f18c
     - last repairs
     - -0.979 (last repairs)
     - not read
     - not read
     - not read
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-56
     - 9e3f18c
     - last repairs (make signoff on 5ec783a, stopped)
     - -0.719 (last repairs)
     - not read
     - not read
     - not read
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-57
     - 9e3f18c
     - final
     - -1.133 (last repairs)
     - not read
     - not read
     - not read
     - not read
     - not read
     - `edge_rows.rst`
   * - layout-58
     - 9e3f18c
     - last repairs (on layout-53's routes)
     - +0.019 (every round undone)
     - not read
     - not read
     - (layout-53)
     - not read
     - not read
     - `routed_closure.rst`
   * - layout-59
     - 9e3f18c
     - last repairs, stopped
     - -1.899 (last repairs, round 1)
     - not read
     - not read
     - 20,258 (route)
     - not read
     - not read
     - `routed_closure.rst`
   * - layout-60
     - 9e3f18c
     - last repairs, stopped (RCX-0577)
     - +0.106 (route)
     - not read
     - not read
     - 12,288 (route)
     - not read
     - not read
     - `routed_closure.rst`
   * - layout-61
     - 9e3f18c
     - last repairs, stopped
     - -1.454 (last repairs, round 2)
     - not read
     - not read
     - 24,879 (route)
     - not read
     - not read
     - `routed_closure.rst`
   * - layout-62
     - 9e3f18c
     - last repairs
     - -2.094 (last repairs)
     - not read
     - +0.122 (last repairs)
     - not read
     - not read
     - not read
     - `routed_closure.rst`
   * - layout-63
     - 9e3f18c
     - last repairs (on layout-53's routes)
     - -0.100 (last repairs)
     - not read
     - +0.125 (last repairs)
     - (layout-53)
     - not read
     - not read
     - `routed_closure.rst`
   * - layout-64
     - 9e3f18c
     - last repairs, stopped (RCX-0577)
     - -4.829 (last repairs, round 1)
     - not read
     - +0.106 (last repairs)
     - 18,762 (route)
     - not read
     - not read
     - `routed_closure.rst`
   * - layout-65
     - 9e3f18c
     - last repairs
     - +0.073 (last repairs)
     - not read
     - +0.115 (last repairs)
     - 11,957 (route)
     - not read
     - not read
     - `routed_closure.rst`
   * - layout-66
     - 9e3f18c
     - last repairs, stopped (RCX-0577)
     - -4.256 (last repairs, round 2)
     - not read
     - +0.105 (last repairs)
     - 18,762 (route)
     - not read
     - not read
     - `routed_closure.rst`
   * - layout-67
     - 9e3f18c
     - GDS (make signoff, 0e7eee5)
     - +0.177 (sign-off)
     - 0 (sign-off)
     - +0.108 (sign-off)
     - 11,957 (route)
     - 0
     - not read
     - `routed_closure.rst`
   * - layout-68
     - 9e3f18c
     - GDS (make signoff, 7192492)
     - +0.177 (sign-off)
     - 0 (sign-off)
     - +0.108 (sign-off)
     - 11,957 (route)
     - 0
     - 1.016
     - `routed_closure.rst`
   * - layout-69
     - 9e3f18c
     - last repairs on layout-67's routed database, four threads
     - +0.019 (last repairs)
     - not read
     - +0.113 (last repairs)
     - (layout-67)
     - 0
     - not read
     - `routed_closure.rst`
   * - layout-70
     - 9e3f18c
     - GDS (make signoff, 4ce97db), release 1.1
     - +0.151 (sign-off)
     - 0 (sign-off)
     - +0.105 (sign-off)
     - 11,957 (route)
     - 0
     - 1.016
     - `routed_closure.rst`
   * - layout-71
     - 9e3f18c
     - tree stage alone on layout-70's placement, four sets of tree cells, three
       threads
     - +0.479 to +0.538 (tree stage)
     - not read
     - +0.098 to +0.117 (tree stage)
     - not run
     - not run
     - not read
     - `routed_closure.rst`
   * - layout-72
     - 9e3f18c
     - GDS (make signoff, 92d39f5), release 1.2
     - +0.261 (sign-off)
     - 0 (sign-off)
     - +0.111 (sign-off)
     - 12,377 (route)
     - 0
     - 1.017
     - `routed_closure.rst`
   * - layout-73
     - 9e3f18c
     - tree stage alone on the placement of 3f28275 (built again on a new
       machine), three distributions of the test clock, four and eight threads
     - +0.538 (tree stage)
     - 0 (tree stage)
     - +0.110 (tree stage)
     - not run
     - not run
     - not read
     - `routed_closure.rst`
   * - layout-74
     - 9e3f18c
     - last repairs (9623003), stopped in round 2 on 7 shorts
     - -0.119 (route)
     - -0.120 (route)
     - +0.106 (route)
     - 10,929 (route)
     - 7 shorts (round 2)
     - not read
     - `routed_closure.rst`
   * - layout-75
     - 9e3f18c
     - last repairs (57c1df6), stopped in round 3 on 4 shorts
     - +0.114 (route)
     - 0 (route)
     - +0.100 (route)
     - 10,935 (route)
     - 4 shorts (round 3)
     - not read
     - `routed_closure.rst`
   * - layout-76
     - 9e3f18c
     - final layout in the working checkout (0359d9d)
     - +0.059 (last repairs)
     - 0 (last repairs)
     - +0.122 (last repairs)
     - 10,935 (route)
     - 0
     - not read
     - `routed_closure.rst`
   * - layout-77
     - 9e3f18c
     - GDS (make signoff, 0359d9d)
     - +0.345 (sign-off)
     - 0 (sign-off)
     - +0.117 (sign-off)
     - 10,935 (route)
     - 0
     - 1.016
     - `routed_closure.rst`
   * - feed probe
     - 9e3f18c
     - tree stage of layout-77, test clock feeds rebuilt (13 variants)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - `routed_closure.rst`
   * - layout-78
     - 9e3f18c
     - GDS (make signoff, 218d62d), release 1.3
     - +0.279 (sign-off)
     - 0 (sign-off)
     - +0.104 (sign-off)
     - 10,967 (route)
     - 0
     - 1.014
     - `routed_closure.rst`
   * - ci-48e12d3
     - 9e3f18c
     - final stage (CI in a clean clone, eight threads), timing of each part
     - +0.111 (flow)
     - not read
     - +0.118 (flow)
     - not read
     - 0
     - not read
     - README (Building and testing)
   * - lost-report trials 1 to 5
     - 9e3f18c with the lost-report patch
     - ECO edit, place and route on layout-78's final database, flow timing only
     - +0.010 to +0.112 (flow)
     - not read
     - +0.118 (flow)
     - not read
     - 0
     - not read
     - `lost_report.rst`
   * - lost-report-1
     - 9e3f18c with the lost-report patch
     - GDS (make lost-report on layout-78's final database), sign-off trial without the function group
     - +0.281 (sign-off)
     - 0 (sign-off)
     - +0.104 (sign-off)
     - not read
     - 0
     - 1.014
     - `lost_report.rst`
   * - trial-7495474
     - 7495474
     - last repairs (stopped when the deskew rules changed)
     - -0.076 (route, flow)
     - not read
     - +0.085 (route, flow)
     - not read
     - 0 (route)
     - not read
     - `release_14.rst`
   * - layout-79
     - 3206336
     - GDS; sign-off slack and electrical only
     - -0.217 (sign-off)
     - not read
     - +0.102 (sign-off)
     - not read
     - not read
     - not read
     - `release_14.rst`
   * - layout-80
     - 3206336
     - GDS (reset re-drivers at their pin); sign-off slack and electrical only
     - +0.135 (sign-off)
     - 0 (sign-off)
     - +0.113 (sign-off)
     - not read
     - not read
     - not read
     - `release_14.rst`
   * - layout-81
     - 3206336
     - GDS (slew aim 0.46 ns), release 1.4's layout, make signoff
     - +0.167 (sign-off)
     - 0 (sign-off)
     - +0.113 (sign-off)
     - 20,336 (route)
     - 0
     - 1.024
     - `release_14.rst`
   * - tree probes 1 to 10
     - 3206336
     - tree stage on layout-81's placement (cluster sizes and spans, rebuilt trees, gate copies, test clock feeds, NAND multiplexers), estimates only
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `release_14.rst`
   * - clock trials A to C
     - 3206336
     - last repairs from layout-81's placement with a changed tree stage (A, B stopped; C at four threads)
     - -0.25 (A), -0.89 (B), -3.19 (C) (flow)
     - not read
     - +0.11 to +0.12 (flow)
     - not read
     - not read
     - not read
     - `release_14.rst`
   * - clock ECO trials
     - 3206336
     - clock ECO stage on layout-81's repaired database (multiplexer gates, inverters, test clock feeds)
     - +0.079 to +0.084 (flow); +0.165 (sign-off, the stage as committed)
     - not read
     - +0.108 (sign-off, the stage as committed)
     - not read
     - 0
     - not read
     - `release_14.rst`
   * - layout-82
     - 3206336
     - GDS (layout-81's stages and the clock ECO stage), release 1.4's layout, make signoff
     - +0.165 (sign-off)
     - 0 (sign-off)
     - +0.108 (sign-off)
     - 20,336 (route)
     - 0
     - 1.023
     - `release_14.rst`
   * - layout-83
     - 3ed6950
     - last repairs, round 3 of 8 (stopped): the mended RTL laid out anew
     - -2.272 (route); -1.352, -2.698 (rounds 1, 2)
     - not read
     - +0.085 (route)
     - 18,179 (route)
     - 0 (route)
     - not read
     - `release_15.rst`
   * - bridge-lead-1
     - 3206336 with eco/bridge_lead (46b5d23)
     - GDS: layout-82's database with the bridge-lead ECO, release 1.5, make signoff
     - +0.164 (sign-off)
     - 0 (sign-off)
     - +0.108 (sign-off)
     - 20,336 (layout-82's route)
     - 0
     - 1.023
     - `release_15.rst`
   * - bridge-lead-2
     - 3206336 with eco/bridge_lead (b8240b8)
     - GDS: layout-82's database with the bridge-lead ECO, release 1.5, make signoff and signoff run --release
     - +0.164 (sign-off)
     - 0 (sign-off)
     - +0.108 (sign-off)
     - 20,336 (layout-82's route)
     - 0
     - 1.023
     - `release_15.rst`
   * - layout-84
     - 92a384d
     - route (stopped in the last repairs when the RTL changed): 5 shorts at the pair's west macro after four router calls; closed by the new reroute
     - -0.076 (route)
     - -0.239 (route)
     - +0.044 (route)
     - 16,009 (route)
     - 5, then 0 (route)
     - 1.061 (route)
     - `release_16.rst`
   * - layout-85
     - baf52f1
     - GDS; check-clocks failed (core_clk 3.677 ns, test_clk 3.883 ns) after the clock ECO stopped once on lane 2's gate slew (0.60 ns)
     - +0.124 (sign-off slack group)
     - 0 (flow)
     - +0.049 (sign-off slack group)
     - 13,785 (route)
     - 0
     - 1.050 (route)
     - `release_16.rst`
   * - layout-86
     - baf52f1
     - tree stage (stopped): trees built at five cluster sizes in one session
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - `release_16.rst`
   * - layout-87
     - baf52f1
     - clock ECO (stopped): trees at 46 sinks a cluster, core gate slew 0.521 ns, test_clk 3.847 ns before it
     - -0.016 (clock ECO)
     - not read
     - +0.119 (clock ECO)
     - 19,894 (route)
     - 0
     - 1.076 (route)
     - `release_16.rst`
   * - layout-88
     - baf52f1 (flow of 6102ec9)
     - GDS and views, make signoff: SIGNOFF PASS; check-clocks failed (core_clk 3.677 ns, test_clk 3.883 ns); final DEF as layout-85's
     - +0.124 (sign-off)
     - 0 (sign-off)
     - +0.049 (sign-off)
     - 13,785 (route)
     - 0
     - 1.017
     - `release_16.rst`, `signoff.rst`
   * - layout-89
     - baf52f1 (flow of fd6ead3)
     - GDS and views, make signoff: SIGNOFF PASS; check-clocks passed (test_clk 3.436 ns); check-floorplan failed (lane 3's fence 60.6%, bound 60%)
     - +0.178 (sign-off)
     - 0 (sign-off)
     - +0.108 (sign-off)
     - 19,894 (route)
     - 0
     - 1.042
     - `release_16.rst`, `signoff.rst`
   * - layout-90
     - baf52f1 (flow of fd6ead3, 52 sinks a cluster)
     - last repairs, round 1 (stopped): 54 violations after three router calls
     - -0.594 (route)
     - -18.603 (route)
     - +0.103 (route)
     - not read
     - 54 (round 1)
     - not read
     - `release_16.rst`
   * - layout-91
     - baf52f1 (layout-89's route, last repairs taking every repair buffer out of lane 3's fence)
     - clock ECO (stopped): 11 slew and load misses over the aim; the last repairs kept round 5 of 8, lane 3's fence at 59.4%
     - -0.072 (last repairs)
     - not read
     - +0.127 (last repairs)
     - 19,894 (route)
     - 0 (last repairs)
     - not read
     - `release_16.rst`
   * - layout-92
     - baf52f1 (layout-89's route, last repairs taking out the buffers with 2 ns of setup slack)
     - clock ECO (stopped): 5 slew and load misses over the aim, one net at 0.574 ns; lane 3's fence at 59.5% after the last repairs
     - +0.023 (last repairs)
     - not read
     - +0.124 (last repairs)
     - 19,894 (route)
     - 0 (last repairs)
     - not read
     - `release_16.rst`
   * - layout-93
     - baf52f1 (layout-89's clock ECO, fence stage in its first form)
     - final; signoff --only slack,electrical: PASS; lane 3's fence 58.8%
     - +0.177 (sign-off)
     - 0 (sign-off)
     - +0.109 (sign-off)
     - 19,894 (route)
     - 0
     - not read
     - `release_16.rst`
   * - layout-94
     - baf52f1 (layout-89's clock ECO, fence stage of 2b27528)
     - final; check-floorplan 64 of 64 (lane 3's fence 58.7%), check-clocks and the gate passed
     - +0.021 (fence stage)
     - not read
     - +0.125 (fence stage)
     - 19,894 (route)
     - 0
     - not read
     - `release_16.rst`
   * - layout-95
     - baf52f1 (flow of 2b27528)
     - GDS and views, make signoff: SIGNOFF PASS, every own check passed (lane 3's fence 58.7%); release run stopped when a make call at four threads laid the build out again
     - +0.177 (sign-off)
     - 0 (sign-off)
     - +0.107 (sign-off)
     - 19,894 (route)
     - 0
     - 1.038
     - `release_16.rst`, `signoff.rst`
   * - layout-96
     - baf52f1 (flow of 2b27528, commit 29dfb81)
     - GDS and views, make signoff: SIGNOFF PASS, every own check passed, final DEF as layout-95's; signoff run --release on the same build: SIGNOFF PASS (31 groups); release 1.6, tag v1.6
     - +0.177 (sign-off)
     - 0 (sign-off)
     - +0.107 (sign-off)
     - 19,894 (route)
     - 0
     - 1.038
     - `release_16.rst`, `signoff.rst`
   * - layout-97
     - baf52f1 (layout-96's route stage; the three stages after it with their shared procedures in flow/eco_rules.tcl)
     - final: the same last repairs, clock ECO, fence stage and final DEFs as layout-96 (f2a72679)
     - +0.021 (fence stage)
     - not read
     - +0.125 (fence stage)
     - 19,894 (route)
     - 0
     - 1.038
     - `release_16.rst`
