run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001-first-synthesis,2026-12-23,synth,,,,,,23590
002-faster-synthesis,2026-12-23,synth,,,,,,24100
003-first-placement,2026-12-23,place,-22544,-126289856,,,,23765
004-design-repair,2026-12-23,repair,-1268,-3560904,-16,,,26428
005-registered-selects,2026-12-23,repair,-647,-1843509,-15,,,24868
006-rebuild-and-slvt-trial,2026-12-24,repair,-647,-1843509,-15,,,24868
007-scan-and-solver-sums,2026-12-24,repair,-497,-1327721,-10,,,26003
008-clock-tree,2026-12-24,cts,-677,-1864491,4,,,25751
009-solver-registers-kept,2026-12-24,repair,-439,-1024067,-10,,,25936
010-clock-tree-with-scan,2026-12-24,cts,-503,-1491926,7,,,27188
011-first-routed-pass,2026-12-24,signoff,-498,-1182000,-13,0,0,27118
012-registered-operands-and-trim,2026-12-24,cts,-70,-14057,-43,,,24535
013-eco-trial,2026-12-24,eco,-471,,,,,
014-registers-off-inner-clock-nets,2026-12-24,cts,-47,-10749,-43,,,24540
015-gate-repeaters,2026-12-24,cts,-44,-8836,-15,,,24287
016-power-grid-trial,2026-12-24,pdn,,,,,,
017-frozen-rtl-full-run,2026-12-24,signoff,-100,-21160,-22,0,0,24659
018-second-setup-pass,2026-12-24,repair,-27,-117,-10,,,23161
019-clock-tree-outliers,2026-12-24,cts,-70,-33622,-20,,,24533
020-global-route-on-new-tree,2026-12-24,groute,-59,-19388,7,0,,
021-eco-route,2026-12-24,eco,-28,-553,10,,0,
022-clean-flow-eco-fixes,2026-12-24,eco,-10,-13,10,0,996,
023-combined-flow-signoff,2026-12-24,signoff,-34,-513,-3,0,0,24677
024-clean-flow-distance-copies,2026-12-25,signoff,-57,-6018,0,0,0,24690
025-clock-leaf-clusters,2026-12-25,groute,-40,-3328,5,0,,24395
026-eco-reroute-and-shift-hold,2026-12-25,eco,-10,-13,10,,0,
027-stream-port-registers,2026-12-25,synth,,,,,,19741
028-scan-order,2026-12-25,groute,-44,-7486,8,0,,23805
029-eco-estimates-and-incremental-route,2026-12-25,signoff-timing,-47,-5308,0,,0,
030-clock-tree-budget,2026-12-25,groute,-37,-828,10,0,,24120
031-new-rtl-to-global-route,2026-12-25,groute,-48,-2560,10,0,,24655
032-stopped-full-run-gain-flags,2026-12-25,cts,-203,-99347,8,,,24410
033-clk-cfg-centred,2026-12-25,groute,-38,-2580,10,0,,
034-full-run,2026-12-25,signoff,-25,-642,2,0,0,24581
035-release-run,2026-12-25,signoff,-14,-75,6,0,0,24602
036-threshold-voltage-swap,2026-12-25,eco,-13,-150,7,,,
037-later-capture-clocks,2026-12-26,eco,-3,-12,7,,,
038-release-run,2026-12-26,signoff,-17,-50,5,0,0,24534
039-release-run,2026-12-26,signoff,1,0,6,0,0,24604
040-eco-restart,2026-12-26,eco,-18,-125,-4,,0,
041-busy-copies,2026-12-26,groute,-34,-2414,10,0,,
042-late-copies,2026-12-26,repair,-56,-10211,-10,,,23614
044-nine-contexts-placement,2026-12-27,repair,-95,-13479,-10,,,24162
043-release-run,2026-12-27,signoff,-2,-4,8,0,0,24598
045-faster-captures,2026-12-27,signoff,2,0,8,0,0,
047-report-split-placement,2026-12-27,repair,-3,-20,-7,,,24284
046-empty-build,2026-12-27,signoff,2,0,8,0,0,24598
048-cfg-reset-layout,2026-12-27,cts,-187,-46578,5,,,24558
049-context-flags-held,2026-12-27,repair,-2,-6,-7,,,23653
050-main-layout,2026-12-28,signoff,3,0,7,0,0,24782
051-capacitance-margin,2026-12-28,views,3,0,7,0,0,24782
052-clock-gate-groups,2026-12-28,groute,-13,-89,10,0,,
053-measured-delay-buffers,2026-12-28,signoff,3,0,8,0,0,24659
