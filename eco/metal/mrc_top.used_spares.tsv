# Used spare cells of mrc_top
# Read by the spare list, the scan description, the reset unload and the spare distance.
instance	master	term	register	polarity	reset
spare_g38_9	sg13g2_sdfrbpq_1	flag	u_register_file.fade_seen	same	0
spare_g38_0	sg13g2_inv_2	not_flag	-	-	-
spare_g38_1	sg13g2_inv_2	not_fade	-	-	-
spare_g38_2	sg13g2_nand2_1	clear	-	-	-
spare_g38_3	sg13g2_nor2_1	clear	-	-	-
spare_g38_5	sg13g2_o21ai_1	next	-	-	-
spare_g44_8	sg13g2_mux2_1	read	-	-	-
rev_alt_0	sg13g2_tiehi	revision	-	-	-
