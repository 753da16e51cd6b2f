Runs
====

Each row is one stage of one run. WNS, TNS and hold are in ps at SS (hold at FF
where the row says so), in the flow's mode with ``scan_en`` and ``test_mode``
free. Cell area is without the macros. A dash is a figure that the stage does
not make. The records beside this table give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - nlc_slice
     - 0
     - synth
     - -
     - -
     - -
     - -
     - -
     - 9,368.5
     - :doc:`slice_placement`
   * - nlc_slice
     - 1
     - gpl
     - -134.9
     - -244,631.6
     - 39.9
     - -
     - -
     - -
     - :doc:`slice_placement`
   * - nlc_slice
     - 2
     - gpl
     - -127.8
     - -14,496.2
     - 16.7
     - -
     - -
     - 10,560.8
     - :doc:`slice_placement`
   * - nlc_slice
     - 2
     - dpl
     - -3.8
     - -84.8
     - 16.2
     - -
     - -
     - -
     - :doc:`slice_placement`
   * - nlc_slice
     - 3
     - dpl
     - -4.7
     - -94.8
     - 16.3
     - -
     - -
     - -
     - :doc:`slice_placement`
   * - nlc_slice
     - 4
     - synth
     - -
     - -
     - -
     - -
     - -
     - 8,276.4
     - :doc:`slice_placement`
   * - nlc_slice
     - 4
     - gpl
     - -71.0
     - -530.9
     - 13.3
     - -
     - -
     - -
     - :doc:`slice_placement`
   * - nlc_slice
     - 4
     - dpl
     - -2.3
     - -2.3
     - 13.7
     - -
     - -
     - -
     - :doc:`slice_placement`
   * - nlc_slice
     - 4
     - cts_repair
     - -0.8
     - -1.9
     - 9.4 (FF)
     - -
     - -
     - -
     - :doc:`slice_route_run4`
   * - nlc_slice
     - 4
     - grt
     - -8.7
     - -34.0
     - -3.7 (FF)
     - 0
     - -
     - 9,888.1
     - :doc:`slice_route_run4`
   * - nlc_slice
     - 4
     - drt
     - stopped
     - -
     - -
     - -
     - 25,927 after the first pass
     - -
     - :doc:`slice_route_run4`
   * - nlc_slice
     - 5
     - dpl
     - -3.8
     - -15.0
     - 16.4
     - -
     - -
     - 8,869.8
     - :doc:`slice_placement`
   * - nlc
     - 1
     - synth
     - -
     - -
     - -
     - -
     - -
     - 3,700
     - :doc:`top_placement`
   * - nlc
     - 3
     - dpl
     - -1.7
     - -1.7
     - 10.2
     - -
     - -
     - 4,814.1
     - :doc:`top_placement`
   * - nlc
     - 4
     - dpl
     - +2.3
     - 0.0
     - 12.2
     - -
     - -
     - 4,824.8
     - :doc:`top_placement`
   * - nlc
     - 9
     - dpl
     - -7.7
     - -304.5
     - 12.0
     - -
     - -
     - 4,858.0
     - :doc:`top_placement`
   * - nlc
     - 10
     - cts
     - -523.4
     - -172,154
     - -262.3
     - -
     - -
     - -
     - :doc:`top_route`
   * - nlc
     - 12
     - cts_repair
     - -0.5
     - -0.5
     - -0.8
     - -
     - -
     - 6,299.2
     - :doc:`top_route`
   * - nlc
     - 14
     - grt
     - -46.3
     - -4,459
     - -15.7
     - 6
     - -
     - 6,462.4
     - :doc:`top_route`
   * - nlc
     - 15
     - grt
     - -46.6
     - -527.0
     - +1.4
     - 0
     - -
     - 6,418.7
     - :doc:`top_route`
   * - nlc
     - 16
     - drt
     - stopped
     - -
     - -
     - -
     - 5,665 at 30 % of the first pass
     - -
     - :doc:`top_route`
   * - nlc_slice
     - 6
     - report
     - -3.8
     - -15.0
     - 16.4
     - -
     - -
     - -
     - :doc:`slice_ir`
   * - nlc_slice
     - 7
     - cts_repair
     - -23.3
     - -28.3
     - 9.9 (FF)
     - -
     - -
     - 9,519.1
     - :doc:`slice_route_run7`
   * - nlc_slice
     - 7
     - grt
     - -43.4
     - -355.2
     - 4.6 (FF)
     - 1
     - -
     - 9,601.2
     - :doc:`slice_route_run7`
   * - nlc
     - 17
     - dpl
     - -0.4
     - -0.4
     - 12.1
     - -
     - -
     - 4,840.8
     - :doc:`top_route_run18`
   * - nlc
     - 18
     - cts_repair
     - +2.0
     - 0.0
     - 9.5 (FF)
     - -
     - -
     - 5,948.8
     - :doc:`top_route_run18`
   * - nlc
     - 18
     - grt
     - +10.3
     - 0.0
     - 4.2 (FF)
     - 0
     - -
     - 6,286.2
     - :doc:`top_route_run18`
   * - nlc_slice
     - 7
     - drt
     - -41.6
     - -320.5
     - 2.3 (FF)
     - -
     - 0
     - 9,601.2
     - :doc:`slice_route_run7`
   * - nlc_slice
     - 7
     - eco (extracted)
     - -25.1
     - -
     - -10.0 (FF)
     - -
     - 0
     - 9,601.2
     - :doc:`slice_route_run7`
   * - nlc_slice
     - 8
     - cts_repair (density 0.60)
     - -1.3
     - -2.1
     - 9.1 (FF)
     - -
     - -
     - 9,591.7
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 8
     - grt (0.5, 0.35, 0.15 held back)
     - stopped
     - -
     - -
     - not cleared after 110 min
     - -
     - -
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 8
     - grt (0.35, 0.2, 0.1 held back)
     - -241.9, stopped (GRT-0228)
     - -31,981.8
     - -
     - 0
     - -
     - -
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 8
     - cts_repair (density 0.65)
     - -0.9
     - -3.1
     - 9.9 (FF)
     - -
     - -
     - 9,519.6
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 8
     - grt
     - +4.6
     - 0.0
     - 5.0 (FF)
     - 0
     - -
     - 9,593.5
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 8
     - drt (stopped: gated registers ungated by the tree step)
     - -
     - -
     - -
     - -
     - 56 after 12 passes
     - 9,593.5
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 9
     - cts
     - -316.9
     - -52,411.0
     - -408.1
     - -
     - -
     - 9,107.3
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 9
     - cts_repair
     - -0.7
     - -1.8
     - 9.3 (FF)
     - -
     - -
     - 9,568.0
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 9
     - grt
     - +2.9
     - 0.0
     - 3.7 (FF)
     - 0
     - -
     - 9,623.8
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 9
     - drt
     - +3.3
     - 0.0
     - 3.7 (FF)
     - -
     - 0
     - 9,623.8
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 9
     - eco (extracted)
     - -6.4
     - -9.2
     - -8.0 (FF)
     - -
     - 0
     - 9,623.8
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 9
     - sign-off
     - -6.4
     - -
     - -11.1 (FF)
     - -
     - 0
     - 9,517
     - :doc:`slice_route_run8`
   * - nlc_slice
     - 9
     - eco_clock (extracted)
     - -21.1
     - -84.3
     - -26.0 (worst corner)
     - -
     - 0
     - 9,626.8
     - :doc:`slice_eco_run9`
   * - nlc_slice
     - 9
     - eco (extracted)
     - +0.5
     - 0.0
     - +3.2 (worst corner)
     - -
     - 20
     - 9,637.0
     - :doc:`slice_eco_run9`
   * - nlc
     - 18
     - drt
     - +32.5
     - 0.0
     - -25.5
     - -
     - 0
     - 6,286.2
     - :doc:`top_route_run18`
   * - nlc
     - 18
     - eco (extracted)
     - -17.2
     - -
     - -31.9
     - -
     - 0
     - 6,286.2
     - :doc:`top_route_run18`
   * - nlc
     - 19 (trial)
     - dpl
     - +12.6
     - 0.0
     - 11.2
     - -
     - -
     - 4,914.9
     - :doc:`top_trial_run19`
   * - nlc
     - 19 (trial)
     - cts_repair
     - +2.4
     - 0.0
     - 9.6 (FF)
     - -
     - -
     - 6,486.1
     - :doc:`top_trial_run19`
   * - nlc
     - 19 (trial)
     - grt
     - +3.4
     - 0.0
     - 2.4 (FF)
     - 0
     - -
     - 6,609.2
     - :doc:`top_trial_run19`
   * - nlc
     - 19 (trial, pin drivers)
     - cts_repair
     - +2.8
     - 0.0
     - 9.8 (FF)
     - -
     - -
     - 6,265.6
     - :doc:`top_trial_run19`
   * - nlc
     - 19 (trial, pin drivers)
     - grt
     - +5.5
     - 0.0
     - 4.1 (FF)
     - 0
     - -
     - 6,350.3
     - :doc:`top_trial_run19`
   * - nlc
     - 20
     - cts_repair
     - +9.0
     - 0.0
     - 9.2 (FF)
     - -
     - -
     - 6,116.9
     - :doc:`top_route_run20`
   * - nlc
     - 20
     - grt
     - +1.8
     - 0.0
     - 5.0 (FF)
     - 0
     - -
     - 6,155.4
     - :doc:`top_route_run20`
   * - nlc
     - 20
     - drt
     - +1.7
     - 0.0
     - -40.3 (FF)
     - -
     - 0
     - 6,155.4
     - :doc:`top_route_run20`
   * - nlc
     - 20
     - eco (extracted)
     - +53.6
     - 0.0
     - -13.5 (FF)
     - -
     - 0
     - 6,155.4
     - :doc:`top_route_run20`
   * - nlc
     - 20
     - sign-off (part)
     - met
     - -
     - -16.9 (FF)
     - -
     - -
     - -
     - :doc:`top_route_run20`
   * - nlc
     - 22
     - grt
     - +8.2
     - 0.0
     - +4.8
     - 0
     - -
     - 6,090.4
     - :doc:`top_route_run22`
   * - nlc
     - 22
     - drt
     - +8.3
     - 0.0
     - -48.0
     - -
     - 0
     - 6,090.4
     - :doc:`top_route_run22`
   * - nlc_slice
     - 10
     - cts
     - -316.9
     - -52,411.0
     - -408.1
     - -
     - -
     - 9,107.3
     - :doc:`slice_run10`
   * - nlc_slice
     - 10
     - cts_repair
     - -0.7
     - -1.8
     - 9.3 (FF)
     - -
     - -
     - 9,568.0
     - :doc:`slice_run10`
   * - nlc_slice
     - 10
     - grt
     - +2.9
     - 0.0
     - 3.7 (FF)
     - 0
     - -
     - 9,623.8
     - :doc:`slice_run10`
   * - nlc_slice
     - 10
     - drt
     - +3.3
     - 0.0
     - 3.7 (FF)
     - -
     - 0
     - 9,623.8
     - :doc:`slice_run10`
   * - nlc
     - 23
     - cts_repair
     - +7.2
     - 0.0
     - +9.3
     - -
     - -
     - 6,058.5
     - :doc:`top_run23`
   * - nlc
     - 23
     - grt
     - +8.2
     - 0.0
     - +4.8
     - 0
     - -
     - 6,090.4
     - :doc:`top_run23`
   * - nlc_slice
     - 11
     - grt
     - +2.9
     - 0.0
     - 3.7 (FF)
     - 0
     - -
     - 9,623.8
     - :doc:`slice_run11`
   * - nlc_slice
     - 11
     - drt
     - +3.3
     - 0.0
     - 3.7 (FF)
     - -
     - 0
     - 9,623.8
     - :doc:`slice_run11`
   * - nlc_slice
     - 11
     - eco_clock
     - -9.4
     - -34.9
     - -25.4
     - -
     - 5 markers
     - 9,625.9
     - :doc:`slice_run11`
   * - nlc
     - 24
     - grt
     - +8.2
     - 0.0
     - +4.8
     - 0
     - -
     - 6,090.4
     - :doc:`top_run24`
   * - nlc
     - 24
     - drt
     - +8.3
     - 0.0
     - -48.0
     - -
     - 0
     - 6,090.4
     - :doc:`top_run24`
   * - nlc_slice
     - 11
     - eco
     - -56.7
     - -108.4
     - -6.8 (FF)
     - -
     - 0
     - 9,663.9
     - :doc:`slice_run11`
   * - nlc_slice
     - 12
     - eco
     - -3.3
     - -5.6
     - -16.0 (FF)
     - 0
     - 0
     - 9,664.0
     - :doc:`slice_run12`
   * - nlc_slice
     - 13
     - eco_swap
     - +5.3
     - 0.0
     - -6.9 (FF)
     - -
     - -
     - 9,664.0
     - :doc:`slice_run12`
   * - nlc
     - 25
     - eco_clock
     - +73.6
     - 0.0
     - -72.1 (FF)
     - 0
     - 0
     - 6,098.5
     - :doc:`top_run25`
   * - nlc
     - 25
     - eco
     - +4.1
     - 0.0
     - -7.2 (FF)
     - 0
     - 0
     - 6,188.7
     - :doc:`top_run25`
   * - nlc
     - 25
     - eco_swap
     - +22.2
     - 0.0
     - -4.6 (FF)
     - -
     - -
     - 6,188.7
     - :doc:`top_run25`
   * - nlc
     - 27
     - eco_swap
     - +22.2
     - 0.0
     - -6.3 (FF)
     - -
     - -
     - 6,188.7
     - :doc:`top_run25`
   * - nlc_slice
     - 14
     - eco_again
     - -41.9
     - -307.7
     - -12.4 (FF)
     - 0
     - 0
     - 9,668.0
     - :doc:`slice_run14`
   * - nlc_slice
     - 14
     - eco_again_swap
     - +1.4
     - 0.0
     - -8.9 (FF)
     - -
     - -
     - 9,668.0
     - :doc:`slice_run14`
   * - nlc
     - 29
     - eco
     - +14.2
     - 0.0
     - -9.2 (FF)
     - 0
     - 0
     - -
     - :doc:`slice_run14`
   * - nlc
     - 29
     - eco_swap
     - +14.2
     - 0.0
     - +0.5 (FF)
     - -
     - -
     - -
     - :doc:`slice_run14`
   * - nlc
     - 30
     - eco
     - +8.0
     - 0.0
     - -4.2 (FF)
     - 0
     - 0
     - 6,183.8
     - :doc:`slice_run14`
   * - nlc
     - 30
     - eco_swap
     - +8.0
     - 0.0
     - +0.7 (FF)
     - -
     - -
     - 6,183.8
     - :doc:`slice_run14`
   * - nlc_slice
     - 15
     - eco_patch
     - +1.1
     - 0.0
     - +5.3 (FF)
     - -
     - 0
     - 9,671.5
     - :doc:`slice_run15`
   * - nlc_slice
     - 15
     - eco_patch_swap
     - +5.0
     - 0.0
     - +8.2 (FF)
     - -
     - -
     - 9,671.5
     - :doc:`slice_run15`
   * - nlc
     - 31
     - eco_patch
     - +26.1
     - 0.0
     - -0.4 (SS)
     - -
     - -
     - 6,183.8
     - :doc:`slice_run15`
   * - nlc
     - 32
     - eco_patch
     - +26.1
     - 0.0
     - +1.3 (SS)
     - -
     - -
     - 6,183.8
     - :doc:`top_run34`
   * - nlc
     - 33
     - eco_patch
     - +26.1
     - 0.0
     - +1.3 (SS)
     - -
     - -
     - 6,183.8
     - :doc:`top_run34`
   * - nlc
     - 34
     - eco_patch
     - +26.1
     - 0.0
     - +1.3 (SS)
     - -
     - -
     - 6,183.8
     - :doc:`top_run34`
   * - nlc_slice
     - 16
     - cts
     - -369.2
     - -76,809.2
     - -408.1
     - -
     - -
     - 9,107.0
     - :doc:`slice_run16`
   * - nlc_slice
     - 16
     - cts_repair
     - -2.3
     - -3.9
     - 9.9 (FF)
     - -
     - -
     - 9,335.2
     - :doc:`slice_run16`
   * - nlc_slice
     - 16
     - grt
     - +1.0
     - 0.0
     - 5.0 (FF)
     - 0
     - -
     - 9,417.8
     - :doc:`slice_run16`
   * - nlc
     - 35
     - cts
     - -59.2
     - -283.0
     - -116.3
     - -
     - -
     - 5,322.4
     - :doc:`slice_run16`
   * - nlc
     - 35
     - cts_repair
     - +4.7
     - 0.0
     - 9.6 (FF)
     - -
     - -
     - 5,777.6
     - :doc:`slice_run16`
   * - nlc
     - 35
     - grt
     - +28.4
     - 0.0
     - 4.6 (FF)
     - 0
     - -
     - 5,845.9
     - :doc:`slice_run16`
   * - nlc_slice
     - 16
     - drt
     - +1.0
     - 0.0
     - 3.8 (FF)
     - -
     - 0
     - 9,417.8
     - :doc:`slice_run16`
   * - nlc
     - 35
     - drt
     - +28.3
     - 0.0
     - -15.8 (FF)
     - -
     - 0
     - 5,845.9
     - :doc:`slice_run16`
   * - nlc_slice
     - 16
     - eco_clock
     - -20.4
     - -74.0
     - -14.4 (worst corner)
     - -
     - 9 (79 with the check)
     - 9,420.1
     - :doc:`slice_run16`
   * - nlc_slice
     - 17
     - cts_repair
     - -0.4
     - -1.0
     - 10.0 (FF)
     - -
     - -
     - 9,264.0
     - :doc:`slice_run17`
   * - nlc_slice
     - 17
     - grt
     - -50.5
     - -134.3
     - 5.1 (FF)
     - 0
     - -
     - 9,467.4
     - :doc:`slice_run17`
   * - nlc_slice
     - 18
     - cts_repair
     - -0.4
     - -1.0
     - 10.0 (FF)
     - -
     - -
     - 9,264.0
     - :doc:`slice_run17`
   * - nlc_slice
     - 18
     - grt
     - -64.6
     - -4,128.0
     - -5.5 (FF)
     - 0
     - -
     - 9,377.0
     - :doc:`slice_run17`
   * - nlc
     - 37
     - cts
     - -167.7
     - -712.8
     - -107.1
     - -
     - -
     - 5,323.9
     - :doc:`slice_run17`
   * - nlc
     - 39
     - cts
     - -69.5
     - -377.3
     - -107.1
     - -
     - -
     - 5,323.9
     - :doc:`slice_run17`
   * - nlc_slice
     - 19
     - grt
     - -64.6
     - -4,128.0
     - -5.5 (FF)
     - 0
     - -
     - 9,377.0
     - :doc:`slice_run19`
   * - nlc_slice
     - 19
     - drt
     - -65.0
     - -4,176.8
     - -14.9 (FF)
     - -
     - 0
     - 9,377.0
     - :doc:`slice_run19`
   * - nlc
     - 40
     - cts
     - -69.5
     - -377.3
     - -107.1
     - -
     - -
     - 5,323.9
     - :doc:`slice_run19`
   * - nlc
     - 40
     - cts_repair
     - +11.1
     - 0.0
     - +9.7
     - -
     - -
     - 5,692.5
     - :doc:`slice_run19`
   * - nlc
     - 40
     - grt
     - +6.6
     - 0.0
     - +4.9
     - 0
     - -
     - 5,707.5
     - :doc:`slice_run19`
   * - nlc
     - 40
     - drt
     - +6.5
     - 0.0
     - -47.4 (FF)
     - -
     - 0
     - 5,707.5
     - :doc:`slice_run19`
   * - nlc_slice
     - 19
     - eco_clock
     - -86.6
     - -6,066.1
     - -43.3
     - -
     - 15
     - 9,380.0
     - :doc:`slice_run19`
   * - nlc_slice
     - 19
     - eco
     - -20.7
     - -117.2
     - -18.4
     - -
     - 0
     - 9,397.2
     - :doc:`slice_run19`
   * - nlc_slice
     - 19
     - eco_swap
     - +5.5
     - 0.0
     - -11.1
     - -
     - -
     - 9,397.2
     - :doc:`slice_run19`
   * - nlc_slice
     - 19
     - eco_again
     - -106.8
     - -369.5
     - -9.3
     - -
     - 0
     - 9,420.4
     - :doc:`slice_run19`
   * - nlc_slice
     - 19
     - eco_again_swap
     - +5.2
     - 0.0
     - +0.3
     - -
     - -
     - 9,420.4
     - :doc:`slice_run19`
   * - nlc_slice
     - 19
     - eco_patch
     - -18.2
     - -18.2
     - +9.0
     - -
     - 0
     - 9,453.4
     - :doc:`slice_run19`
   * - nlc_slice
     - 19
     - eco_patch_swap
     - +5.1
     - 0.0
     - +10.2
     - -
     - -
     - 9,453.4
     - :doc:`slice_run19`
   * - nlc_slice
     - 19
     - final
     - +5.1
     - 0.0
     - +4.2
     - -
     - -
     - 20,477.3 (with fill)
     - :doc:`slice_run19`
   * - nlc
     - 40
     - eco_clock
     - +55.3
     - 0.0
     - -85.8
     - -
     - 0
     - 5,715.6
     - :doc:`slice_run19`
   * - nlc_slice
     - 20
     - eco_patch
     - -15.6
     - -15.6
     - +8.9
     - -
     - 0
     - 9,453.9
     - :doc:`slice_run20`
   * - nlc_slice
     - 20
     - eco_patch_swap
     - +6.1
     - 0.0
     - +8.9
     - -
     - -
     - 9,453.9
     - :doc:`slice_run20`
   * - nlc_slice
     - 20
     - final
     - +6.1
     - 0.0
     - +5.6
     - -
     - -
     - 20,477.3 (with fill)
     - :doc:`slice_run20`
   * - nlc
     - 41
     - eco_clock
     - +55.3
     - 0.0
     - -85.8
     - -
     - 0
     - 5,715.6
     - :doc:`slice_run20`
   * - nlc
     - 41
     - eco
     - +56.0
     - 0.0
     - -6.3
     - -
     - 0
     - 5,827.2
     - :doc:`slice_run20`
   * - nlc
     - 41
     - eco_swap
     - +56.0
     - 0.0
     - -3.6
     - -
     - -
     - 5,827.2
     - :doc:`slice_run20`
   * - nlc
     - 41
     - eco_patch
     - +55.7
     - 0.0
     - +11.9
     - -
     - 0
     - 5,847.7
     - :doc:`slice_run20`
   * - nlc
     - 41
     - eco_slew
     - +55.9
     - 0.0
     - +6.1
     - -
     - 0
     - 5,857.7
     - :doc:`slice_run20`
   * - nlc
     - 41
     - final
     - +55.9
     - 0.0
     - +4.6
     - -
     - -
     - 38,318.6 (with fill)
     - :doc:`slice_run20`
