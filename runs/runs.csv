run,stage,parasitics,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
trial-cts-1,cts,placement,-30.2,-125.3,4.8,,,4782.8,37772,clock_tree_gates.rst
trial-grt-1,global route,global route,,,,not cleared,,,,global_route_congestion.rst
trial-grt-2,global route,global route,-82.7,-981.9,4.8,0,,,,global_route_congestion.rst
main-1,placement,placement,-10.9,-20.1,,,,,36089,
main-1,cts,placement,-5.8,-5.8,4.9,,,4784.4,37494,clock_tree_gates.rst
main-1,global route,global route,-25.8,-73.4,2.5,0,,,,route_scan_enable.rst
synth-1,synthesis,none,,,,,,4235.0,34878,synth_units.rst
trial-gpl-1,global placement,none,,,,diverged,,,,global_place_guides.rst
place-1,placement,placement,-10.1,-23.4,,,,,36278,place_repair_rounds.rst
place-2,placement,placement,10.1,0.0,,,,4688.5,36299,place_repair_rounds.rst
early-1,global placement,none,,,,,,,,early_constraints.rst
gates-1,global placement,none,,,,,,,,ci_gates.rst
trial-grt-0,global route,global route,,,,1152,,,36089,congestion_trial.rst
place-3,placement,placement,-915.5,-920708.3,,,,4797.5,37076,scan_enable.rst
main-2,placement,placement,12.1,0.0,,,,4803.5,37113,scan_enable.rst
place-4,placement,placement,-17.8,-36.5,,,,4816.5,36965,place_repair_rounds.rst
main-3,placement,placement,20.5,0.0,,,,4816.5,36963,place_repair_rounds.rst
main-1,detailed route,extracted,-67.5,-2899.0,-9.7,0,1 (iteration 24),4817.9,37889,detail_route_first.rst
main-1,eco,estimated after repair,0.1,,2.1,,not routed (stopped at iteration 3),,,eco_first.rst
grt-diag-1,global route,none,,,,187 (30 extra iterations),,,36963,flop_groups.rst
main-4,placement,placement,20.0,0.0,,,,,36708,flop_groups.rst
main-4,cts,placement,-25.9,-151.5,5.0,,,,,flop_groups.rst
main-4,global route,global route,-114.7,-803.6,12.4,0,,,,flop_groups.rst
place-5,placement,placement,20.6,0.0,,,,,36554,flop_groups.rst
place-5,cts,placement,-12.7,-42.3,5.0,,,,,flop_groups.rst
place-5,global route,global route,-52.9,-442.1,14.2,0,,,,flop_groups.rst
main-1,eco (second),extracted,-103.3,-6946.5,2.1,,1 (iteration 20),,,eco_second.rst
main-5,placement,placement,20.1,0.0,,,,,36687,flop_groups.rst
main-5,cts,placement,20.9,0.0,5.0,,,,,flop_groups.rst
main-5,global route,global route,20.3,0.0,14.7,0,,,,flop_groups.rst
main-6,placement,placement,40.4,0.0,,,,,36689,flop_groups.rst
main-6,cts,placement,40.3,0.0,5.0,,,,,flop_groups.rst
main-6,global route,global route,40.2,0.0,13.4,0,,,,flop_groups.rst
main-6,detailed route,extracted,-19.6,-127.2,7.1,0,1 (iteration 23),,,route_main6.rst
main-6,eco (first),extracted,0.7,0.0,7.1,,0 (iteration 5),,,route_main6.rst
main-6,sign-off (first ECO),sign-off,-5.5,-7.6,7.1,,0,4958.2,,route_main6.rst
main-6,eco (second; 10 ps margin in the routed repair),extracted,-9.0,-14.2,7.1,,0 (iteration 9),,,route_main6.rst
main-6,eco (final; routed repair),extracted,-24.3,-56.1,7.1,,0 (iteration 10),,,route_main6.rst
main-6,eco (final; 22 threshold swaps),extracted,10.1,0.0,7.1,,0,,,route_main6.rst
main-6,sign-off (final),sign-off,10.1,0.0,7.1,,0,4958.2,38966,route_main6.rst
synth-repeat,synthesis,,,,,,,4235.0,34878,synth_repeat.rst
base-7,global route,global route,40.1,0.0,14.4,none,,,37348,fm_operand_alignment.rst
align-1,global route,global route,40.7,0.0,14.8,none,,,36083,fm_operand_alignment.rst
clean-a,sign-off,sign-off,16.3,0.0,7.0,none,0,4946.9,38632,clean_rebuild_957242c.rst
final-1,sign-off,sign-off,16.7,0.0,8.6,none,0,4946.2,38642,clean_rebuild_4dc2e15.rst
repeat-fe5fde1,final (second clone of fe5fde1),sign-off,14.2,0.0,8.1,none,0,4999.0,39000,synth_repeat.rst
final-2,sign-off,sign-off,14.2,0.0,8.1,none,0,4999.0,39000,clean_rebuild_fe5fde1.rst
release-1.0,release run,sign-off,14.2,0.0,8.1,none,0,4999.0,39000,release_1_0.txt
main-7,sign-off,sign-off,21.2,0.0,5.6,none,0,4933.2,38751,ring_pins_and_hold.rst
final-3,sign-off,sign-off,21.2,0.0,5.6,none,0,4933.2,38751,ring_pins_and_hold.rst
grt-hold20,global route,global route,40.1,0.0,18.9,,,,,ring_pins_and_hold.rst
main-8,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,ring_pins_and_hold.rst
final-4,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,clean_rebuild_be5f5f8.rst
release-1.0-be5f5f8,release run,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,release_1_0_be5f5f8.txt
final-5,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,clean_rebuild_be5f5f8.rst
eco1-main1,sign-off,sign-off,21.2,0.0,9.6,none,0,4939.6,38811,eco1.rst
eco1-main3,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,eco1.rst
final-6,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,eco1.rst
final-6-eco1,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,eco1.rst
release-1.1-eco1,release run,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,release_1_1_eco1.txt
final-7,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,eco1.rst
final-7-eco1,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,eco1.rst
final-8,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,eco1.rst
final-8-eco1,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,eco1.rst
final-9,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,eco1.rst
final-9-eco1,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,eco1.rst
final-10,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,eco1.rst
final-10-eco1,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,eco1.rst
final-11,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,eco1.rst
final-11-eco1,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,eco1.rst
final-15,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,eco1.rst
final-15-eco1,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,eco1.rst
eco2-1,sign-off,sign-off,21.1,0.0,9.4,none,0,4939.8,38814,eco2.rst
eco2-2,sign-off,sign-off,21.1,0.0,9.4,none,0,4939.8,38814,eco2.rst
eco2-3,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.8,38814,eco2.rst
final-16,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,eco2.rst
final-16-eco1,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.9,38814,eco2.rst
final-16-eco2,sign-off,sign-off,21.1,0.0,9.7,none,0,4939.8,38814,eco2.rst
eco3-1,sign-off,sign-off,21.1,0.0,9.7,none,0,4940.1,38816,eco3.rst
final-17,sign-off,sign-off,21.2,0.0,9.6,none,0,4935.6,38784,eco3.rst
