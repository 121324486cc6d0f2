# Used spare cells of release 1.4 and the pins that the change moves, on the routed derivative of release 1.3
# Each row moves one pin from its old net to its new net; "-" is an output that had no net, and a row whose
# two nets are the same keeps an input on its tie net on purpose.
instance	pin	old_net	new_net
spare_061_buf4_15	A	spare_061_tie_net_9	_049612_
spare_061_buf4_15	Y	-	eco2_mask_0
spare_061_buf2_14	A	spare_061_tie_net_9	_049601_
spare_061_buf2_14	Y	-	eco2_mask_1
spare_110_buf4_15	A	spare_110_tie_net_9	_049604_
spare_110_buf4_15	Y	-	eco2_mask_2
spare_061_mux_3	A1	spare_061_tie_net_0	net1605
spare_061_mux_3	A2	spare_061_tie_net_0	_031054_
spare_061_mux_3	B1	spare_061_tie_net_0	net5576
spare_061_mux_3	B2	spare_061_tie_net_0	_031052_
spare_061_mux_3	Y	-	eco2_mask_select_3
spare_110_buf2_14	A	spare_110_tie_net_9	eco2_mask_select_3
spare_110_buf2_14	Y	-	eco2_mask_3
spare_090_mux_3	A1	spare_090_tie_net_0	_080115_
spare_090_mux_3	A2	spare_090_tie_net_0	eco2_mask_0
spare_090_mux_3	B1	spare_090_tie_net_0	net16232
spare_090_mux_3	B2	spare_090_tie_net_0	net16232
spare_090_mux_3	Y	-	eco2_end_48
u_detector.report_data[48]$_SDFFE_PP0P_	D	net16232	eco2_end_48
spare_090_nor2_10	A	spare_090_tie_net_9	net16264
spare_090_nor2_10	B	spare_090_tie_net_9	spare_090_tie_net_9
spare_090_nor2_10	Y	-	eco2_old_inverted_49
spare_090_nor2_11	A	spare_090_tie_net_9	eco2_mask_1
spare_090_nor2_11	B	spare_090_tie_net_9	spare_090_tie_net_9
spare_090_nor2_11	Y	-	eco2_mask_inverted_1
spare_090_oai21_6	A1	spare_090_tie_net_4	net5780
spare_090_oai21_6	A2	spare_090_tie_net_4	eco2_mask_inverted_1
spare_090_oai21_6	B	spare_090_tie_net_4	eco2_old_inverted_49
spare_090_oai21_6	Y	-	eco2_end_49
u_detector.report_data[49]$_SDFFE_PP0P_	D	net16264	eco2_end_49
spare_090_nand2_7	A	spare_090_tie_net_4	_080115_
spare_090_nand2_7	B	spare_090_tie_net_4	eco2_mask_2
spare_090_nand2_7	Y	-	eco2_set_inverted_50
spare_090_inv_13	A	spare_090_tie_net_9	net14811
spare_090_inv_13	Y	-	eco2_old_inverted_50
spare_090_nand2_8	A	spare_090_tie_net_4	eco2_set_inverted_50
spare_090_nand2_8	B	spare_090_tie_net_4	eco2_old_inverted_50
spare_090_nand2_8	Y	-	eco2_end_50
u_detector.report_data[50]$_SDFFE_PP0P_	D	net14811	eco2_end_50
spare_090_aoi21_5	A1	spare_090_tie_net_4	_080115_
spare_090_aoi21_5	A2	spare_090_tie_net_4	eco2_mask_3
spare_090_aoi21_5	B	spare_090_tie_net_4	net16273
spare_090_aoi21_5	Y	-	eco2_end_inverted_51
spare_090_inv_12	A	spare_090_tie_net_9	eco2_end_inverted_51
spare_090_inv_12	Y	-	eco2_end_51
u_detector.report_data[51]$_SDFFE_PP0P_	D	net16273	eco2_end_51
