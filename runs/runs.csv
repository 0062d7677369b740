run,commit,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
place_before_gating,e67b3d8,6_place,56.5,0.0,,0,,13715.3,no clock gates; 85044 cells; placed core_clk figures
gating_16_place,e67b3d8+,6_place,52.1,0.0,,0,,12424.5,inferred clock gates (16 bits and up); 70808 cells; placed core_clk figures
tree_macros_on_leaves,e67b3d8+,9_detail_route,56.5,0.0,10.3,0,459,13453.4,trees built; global route clean; detailed route stopped at 459 markers on one register-file pin edge
pins_on_tracks,e67b3d8+,9_detail_route,31.5,0.0,10.2,0,609,13331.4,macros moved so M5 tracks cross their pins; 609 markers in the filled staging channel
channel_blockages,e67b3d8+,9_detail_route,18.7,0.0,5.6,0,0,13330.4,soft blockages in register-file channels; routed clean; figures on extracted wires
case_port_slew,e67b3d8+,9_detail_route,29.8,0.0,-2.8,0,0,13545.5,scan_en repaired by case after the tree; hold missed at a scan input on extracted wires
routed_hold_repair,e67b3d8+,9_detail_route,32.3,0.0,9.4,0,0,,repair on extracted wires; 659 padding gaps beside its hold buffers
routed_padding,e67b3d8+,9_detail_route,32.4,0.0,9.4,0,0,13781.0,padding in the route stage; all own layout checks pass
regfile_straps,e67b3d8+,9_detail_route,43.3,0.0,10.5,0,0,13797.4,own M5 grid over the register files; sign-off setup +46.0 ps hold +9.1 ps; IR VDD 2.10% VSS 4.25%
dense_landings,e67b3d8+,9_detail_route,39.5,0.0,11.2,0,0,13733.3,four M7 landings in each 10.8 um; sign-off setup +49.8 ps hold +5.0 ps; IR VDD 1.08% VSS 1.97%; electrical passes
rtl_9d3188f,9d3188f,9_detail_route,30.7,0.0,12.9,0,0,13811.6,same flow on the RTL with packed arrays; sign-off slack and electrical pass (setup +39.1 ps hold +11.4 ps); IR not run
second_signoff,e1f8cfd+9d3188f,signoff,39.1,0.0,11.4,0,0,13811.6,whole sign-off: slack electrical ir drc lvs rtl pass; bench messages fails (TC-RS-09)
