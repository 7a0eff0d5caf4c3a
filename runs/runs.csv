run,date,netlist,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,record
01_first_synthesis,2026-12-19,first full RTL,synthesis,-2587.0,-3018774.5,-14.5,,,106690,12830,01_first_synthesis.rst
02_floorplan_macros,2026-12-19,first full RTL,floorplan (failed),,,,,,106690,12830,02_floorplan_macros.rst
03_synthesis_21_macros,2026-12-20,full RTL with 21 macros (working tree at ffdf693),synthesis,,,,,,237786,42397,03_synthesis_21_macros.rst
04_standin_clock_tree,2026-12-20,stand-in,clock tree (run D),119.5,0.0,5.7,,,46241,,04_standin_clock_tree.rst
05_standin_route,2026-12-20,stand-in,final GDS without ECO,136.0,0.0,-6.9,0,2,46450,5970,05_standin_route.rst
06_standin_make_flow,2026-12-20,stand-in,final GDS and views,134.2,0.0,-6.8,0,0,46175,5877,06_standin_make_flow.rst
07_cost_units,2026-12-20,stage 1 4x4 path,synthesis of the path,,,,,,45646,,07_cost_units.rst
08_full_design_ci_placement,2026-12-20,full RTL at 384fc6d,global placement without timing repair,-618.8,-1485164.8,16.3,,,211463,28798,08_full_design_ci_placement.rst
09_landing_ci,2026-12-20,full RTL at 82a8b09,global placement without timing repair (CI),-658.1,-1455238.4,15.1,,,211427,,09_landing_ci.rst
10_first_pass_full_design,2026-12-20,full RTL at 82a8b09,detailed route (stopped in its second pass),-688.1,-1767531.0,-91.9,0,63367 after first pass,234005,30976,10_first_pass_full_design.rst
11_landing_ci,2026-12-20,full RTL at e7bd454,global placement without timing repair (CI),-994.4,-1893139.5,14.8,,,201806,28065,11_landing_ci.rst
12_first_pass_routed,2026-12-20,full RTL at 005f88d,detailed route and extraction (no setup repair),-1610.4,-3336272.5,-91.7,0,0,235506,30362.5,12_first_pass_routed.rst
13_landing_ci,2026-12-20,full RTL at e9f5c3e,global placement without timing repair (CI),-1123.1,-2308138.1,13.8,,,198634,27551.9,13_landing_ci.rst
14_landing_ci,2026-12-20,full RTL at 6f6984b,global placement without timing repair (CI),-869.6,-1547904.9,13.8,,,197242,27481.0,14_landing_ci.rst
15_tree_current_rtl,2026-12-20,full RTL at 6f6984b,clock tree and hold repair (no setup repair),-888.1,-1784247.5,-51.6,,,228743,,15_tree_current_rtl.rst
16_repair_pass,2026-12-21,full RTL at 43a7633,global route with bounded setup repair,-329.5,-835678.3,-63.7,0,,229731,,16_repair_pass.rst
17_layout_pass,2026-12-21,full RTL at 93ea8fe,detailed route with bounded setup repair,-368.6,-816378.0,-67.3,0,0,229311,29810.2,17_layout_pass.rst
18_layout_pass,2026-12-22,full RTL at 93a8147,detailed route with bounded setup repair,-325.4,-882977.9,-47.9,0,0,231764,30033.1,18_layout_pass.rst
