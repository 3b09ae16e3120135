run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
place_1,place,-2.113,-1008.959,-0.640,,,948615,58626,place_timing_repair.rst
place_2,place,-1.126,-170.619,-0.658,,,953186,59012,place_timing_repair.rst
place_3,place,-0.985,-9.732,-0.622,,,838186,51179,place_rebuffer_chains.rst
place_4,place,-0.152,-5.184,-0.608,,,835591,50967,place_rebuffer_chains.rst
place_5,pdn,,,,,,,,pdn_spread_straps.rst
place_6,place,-0.020,-0.020,-0.528,,,832002,50554,place.rst
place_7,place,-0.035,-0.266,-0.560,,,831650,50222,place.rst
place_8,place,-0.004,-0.004,-0.626,,,850179,51386,place.rst
place_9,place,0.228,0.000,-0.561,,,910225,54952,place.rst
cts_1,cts,-0.018,-0.018,-0.099,,,927398,53350,cts_trunk_regions.rst
place_10,place,-0.119,-1.041,-0.546,,,907381,54400,place.rst
place_11,place,0.239,0.000,-0.570,,,925540,55791,groute_lower_channel.rst
cts_2,cts,0.059,0.000,-0.060,,,1031646,59283,groute_lower_channel.rst
groute_1,groute,-1.098,-6.045,0.031,78,,1043093,59840,groute_lower_channel.rst
place_12,place,-0.003,-0.003,-0.513,,,925083,55804,rtl_freeze.rst
cts_3,cts,0.174,0.000,-0.084,,,1032522,59342,cts_strip_tap.rst
groute_2,groute,0.010,0.000,0.031,0,,1039669,59690,groute_lower_channel.rst
droute_2,droute,-1.897,-423.249,-0.095,0,0,1042990,60300,route.rst
signoff_a,signoff,-1.687,,-0.065,0,0,1042990,60300,route.rst
cts_4,cts,0.055,0.000,0.026,,,1022667,58902,cts_strip_tap.rst
groute_4,groute,0.037,0.000,0.030,0,,1029275,59220,cts_strip_tap.rst
droute_4,droute,-2.442,-212.442,-0.026,0,,1034573,59923,route.rst
droute_5,droute,-1.367,-119.475,-0.026,0,0,1034674,59934,route.rst
signoff_b,signoff,-1.502,,-0.013,0,,1032127,59744,route.rst
place_13,place,0.045,0.000,-0.574,,,929978,57586,closure_c.rst
cts_5,cts,0.068,0.000,0.047,,,1023721,60409,closure_c.rst
groute_5,groute,,,,4,,,,closure_c.rst
place_14,place,-0.000,-0.000,-0.538,,,927617,57200,floorplan_control_row.rst
cts_6,cts,0.079,0.000,0.042,,,1026410,60356,floorplan_control_row.rst
groute_6,groute,0.042,0.000,0.033,0,,1031374,60566,floorplan_control_row.rst
place_15,place,-0.033,-0.109,-0.521,,,930272,57544,closure_c.rst
cts_7,cts,0.061,0.000,0.040,,,1023398,60452,closure_c.rst
groute_7,groute,-0.108,-0.420,0.030,0,,1029389,60709,closure_c.rst
droute_6,droute,-0.593,-17.654,0.002,0,,1037775,61742,floorplan_control_row.rst
droute_7,droute,-0.150,-1.060,-0.029,0,,1033357,61438,closure_c.rst
droute_8,droute,-0.399,-3.985,0.019,0,,1034907,61615,closure_c.rst
final_6,final,-0.399,-3.985,0.019,0,58470,1034907,61615,closure_c.rst
signoff_c,signoff,-0.181,,,0,58470,1034907,61615,closure_c.rst
eco_f1,eco,-0.335,-1.958,-0.057,0,,1035115,61610,closure_f.rst
eco_f,eco,0.049,0.000,-0.057,0,,1035493,61671,closure_f.rst
final_7,final,0.149,0.000,0.053,0,,1035493,61671,closure_f.rst
signoff_f,signoff,0.149,0.000,0.053,0,1,1035493,61671,closure_f.rst
final_8,final,0.146,0.000,0.053,0,,1035493,61671,closure_f.rst
signoff_f8,signoff,0.146,0.000,0.053,0,1,1035493,61671,closure_f.rst
eco_h1,eco,-0.184,-1.411,0.025,0,,1035115,61610,closure_h.rst
eco_h,eco,0.151,0.000,0.024,0,,1035431,61655,closure_h.rst
final_9,final,0.317,0.000,0.053,0,,1035431,61655,closure_h.rst
signoff_h,signoff,0.317,0.000,0.053,0,0,1035431,61655,closure_h.rst
cts_8,cts,0.118,0.000,0.028,,,,,cts_active_edge.rst
cts_9,cts,0.120,0.000,0.045,,,1023432,60454,cts_active_edge.rst
groute_8,groute,0.013,0.000,0.041,0,,1028928,60686,cts_active_edge.rst
droute_9,droute,0.019,0.000,0.038,0,,1033484,61523,cts_active_edge.rst
eco_10,eco,0.178,0.000,0.015,0,,1035710,61782,cts_active_edge.rst
final_10,final,0.398,0.000,0.042,0,,1035710,61782,release_1_0_1.rst
record_101,signoff,0.398,0.000,0.042,0,0,1035700,61782,release_1_0_1.rst
release_1_0_1,signoff,0.398,0.000,0.042,0,0,1035700,61782,release_1_0_1.rst
eco1_f,eco,,,,0,0,,,eco_1_1.rst
record_eco1a,signoff,-4.853,-118.000,,0,,,,eco_1_1.rst
eco1_h,eco,0.178,,,0,0,,,eco_1_1.rst
record_eco1b,signoff,-5.386,-448.400,,0,,,,eco_1_1.rst
eco1_i,eco,-4.945,,,0,0,,,eco_1_1.rst
eco1_j,eco,-3.155,,,0,0,,,eco_1_1.rst
eco1_k,eco,-9.180,,,,,,,eco_1_1.rst
eco1_l,eco,-2.694,,,0,0,,,eco_1_1.rst
eco1_m,eco,0.110,,0.030,0,0,,,eco_1_1.rst
so_eco1_m,signoff,0.280,,0.052,,,,,eco_1_1.rst
eco1_n,eco,0.092,,0.020,0,0,,,eco_1_1.rst
release_1_1,signoff,0.219,0.000,0.047,0,0,1043790,62514,eco_1_1.rst
clean_11,signoff,0.398,0.000,0.042,0,0,1035700,61782,eco_1_1.rst
clean_11_eco1,signoff,0.219,0.000,0.047,0,0,1043790,62514,eco_1_1.rst
clean_11_eco1_head,signoff,0.219,0.000,0.047,0,0,1043790,62514,eco_1_1.rst
clean_12,signoff,0.398,0.000,0.042,0,0,1035710,61782,eco_1_1.rst
clean_12_eco1,signoff,0.219,0.000,0.047,0,0,1043790,62514,eco_1_1.rst
g16_a,cts,0.059,0.000,0.022,,,1166891,70069,g16_flow.rst
g16_b,groute,,,,1,,,70069,g16_flow.rst
g16_c,groute,,,,4,,,70069,g16_flow.rst
g16_d,groute,-0.557,-0.936,0.001,0,,1180002,70639,g16_flow.rst
g16_d,eco,-0.530,-4.415,0.020,0,,1185436,71486,g16_flow.rst
g16_d,signoff,-0.312,-1.245,0.043,0,0,1185436,71486,g16_flow.rst
g16_e,groute,-0.305,-5.639,0.030,0,,1174457,70163,g16_flow.rst
g16_e,droute,-0.284,-4.675,-0.037,0,0,1178279,70865,g16_flow.rst
g16_f,cts,0.051,0.000,0.043,,,1173376,70470,register_port_mend.rst
g16_f,groute,-0.790,-22.756,0.033,0,,1181574,70800,register_port_mend.rst
g16_f,droute,-0.778,-22.277,0.033,0,0,1186309,71670,register_port_mend.rst
g16_f,eco,-0.551,-31.668,0.033,0,0,1189238,71974,register_port_mend.rst
g16_f,signoff,-0.397,-13.140,0.055,0,0,1189238,71974,register_port_mend.rst
v102_a,cts,0.086,0.000,0.030,,,1026615,60771,register_port_mend.rst
v102_a,groute,-0.679,-7.801,0.031,0,,1033121,61038,register_port_mend.rst
v102_a,droute,-0.602,-5.892,-0.008,0,0,1037639,61868,register_port_mend.rst
v102_a,eco,-0.389,-6.634,-0.030,0,0,1039492,62075,register_port_mend.rst
v102_a,signoff,-0.257,-1.947,-0.003,0,0,1039492,62075,register_port_mend.rst
v111_a,cts,0.072,0.000,0.042,,,1020217,60264,register_port_mend.rst
v111_a,groute,-0.941,-23.350,0.029,0,,1027956,60607,register_port_mend.rst
v111_a,droute,-0.977,-28.518,0.029,0,0,1032027,61355,register_port_mend.rst
v111_a,eco,-0.305,-10.412,-0.031,0,0,1034197,61587,register_port_mend.rst
v111_a,signoff,-0.115,-1.634,-0.001,0,0,1034197,61587,register_port_mend.rst
v102_b,droute,-0.602,-5.892,-0.008,0,0,1037639,61868,register_port_mend.rst
v102_b,eco_round_1,-0.143,-1.143,-0.255,,,1040243,62037,register_port_mend.rst
v111_b,droute,-0.977,-28.518,0.029,0,0,1032027,61355,register_port_mend.rst
v111_b,eco_round_1,-0.301,-10.315,0.018,,,1034961,61534,register_port_mend.rst
g16_g,droute,-0.778,-22.277,0.033,0,0,1186309,71670,register_port_mend.rst
g16_g,eco_round_1,-0.286,-5.846,0.038,,,1190548,71936,register_port_mend.rst
v111_b,eco_round_2,0.113,0.000,0.034,,,1035574,61560,register_port_mend.rst
g16_g,eco_round_2,0.102,0.000,0.038,,,1191206,71977,register_port_mend.rst
v111_b,eco_unsaved,0.113,0.000,0.034,,,1035574,61560,register_port_mend.rst
g16_g,eco_unsaved,0.102,0.000,0.038,,,1191208,71977,register_port_mend.rst
v102_b,eco_round_1_ed60e1a,-0.019,-0.127,0.016,,,1040248,62038,register_port_mend.rst
v102_c,eco_round_2,0.008,0.000,0.016,,,1040618,62071,register_port_mend.rst
v111_c,eco_round_1,-0.280,-8.554,-0.051,,,1034994,61540,register_port_mend.rst
v111_c,eco_round_2,0.131,0.000,0.036,,,1035554,61565,register_port_mend.rst
g16_h,eco_round_1,-0.184,-2.703,-0.111,,,1190477,71923,register_port_mend.rst
g16_h,eco_round_2,0.114,0.000,0.031,,,1191184,71974,register_port_mend.rst
g16_h,eco_electrical,0.114,0.000,0.031,,,1191215,,register_port_mend.rst
v102_c,signoff_timing,0.154,,0.062,,,,,register_port_mend.rst
v111_c,signoff_timing,0.158,,0.049,,,,,register_port_mend.rst
g16_h,signoff_timing,0.340,,0.058,,,,,register_port_mend.rst
v111_d,droute,-0.977,-28.518,0.029,0,0,1032027,61355,register_port_mend.rst
v111_d,eco_round_1,-0.280,-8.554,-0.051,,,1034994,61540,register_port_mend.rst
v111_d,eco_round_2,0.131,0.000,0.036,,,1035554,61565,register_port_mend.rst
v102_d,droute,-0.602,-5.892,-0.008,0,0,1037639,61868,register_port_mend.rst
v102_d,eco_round_1,-0.019,-0.127,0.016,,,1040248,62038,register_port_mend.rst
v102_d,eco_round_2,0.008,0.000,0.016,,,1040618,62071,register_port_mend.rst
v102_d,signoff,0.153,,0.062,,0,1040660,,register_port_mend.rst
v111_d,signoff,0.158,,0.049,,0,1035600,,register_port_mend.rst
g16_j,droute,-0.778,-22.277,0.033,0,0,1186309,71670,register_port_mend.rst
g16_j,eco_round_1,-0.184,-2.703,-0.111,,,1190477,71923,register_port_mend.rst
g16_j,eco_round_2,0.114,0.000,0.031,,,1191184,71974,register_port_mend.rst
g16_j,eco_electrical,0.114,0.000,0.031,,,1191215,,register_port_mend.rst
g16_j,signoff_timing,0.340,,0.058,,,,,register_port_mend.rst
g16_j,signoff,0.340,,0.058,,0,1191215,,register_port_mend.rst
rel_v102,signoff,0.153,,0.062,,0,1040662,,register_port_mend.rst
rel_v111,signoff,0.158,,0.049,,0,1035554,,register_port_mend.rst
rel_g16,signoff,0.340,,0.058,,0,1191215,,register_port_mend.rst
