# Sticky fade flag in spare cells of mrc_top
#
# STATUS bit 14 (fade_seen) in the spares of group 38, beside the fade
# register, and its read mux in group 44, beside the read register of bit 14.
# Group 38's flop is taken, since without group 44's the nearest spare flop
# would lie 200.2 um from some logic. Each row moves one input pin onto a net
# of release 1.2's final database. A net written as INSTANCE.PIN is that
# cell's output net.
#
#   fade_seen next = fade | (fade_seen & !(write_strobe & address == 0x02 & wdata[14]))
#                  = o21ai(!fade_seen, clear, !fade)
#   clear          = nor2(!write_strobe, nand2(address == 0x02, wdata[14]))
#   read bit 14    = address == 0x02 ? fade_seen : old read bit 14
#
# Bit 0 of REVISION moves onto its opposite tie cell, for metal revision 0x01.
# The read mux may replace the OR of the RTL because the old read value of
# bit 14 is 0 at address 0x02.
term	instance	pin	net
clear	spare_g38_2	A	eco12_n432
clear	spare_g38_2	B	net788
clear	spare_g38_3	A	_00580_
clear	spare_g38_3	B	spare_g38_2.Y
not_flag	spare_g38_0	A	spare_g38_9.Q
not_fade	spare_g38_1	A	u_weight_engine.fade
next	spare_g38_5	A1	spare_g38_0.Y
next	spare_g38_5	A2	spare_g38_3.Y
next	spare_g38_5	B1	spare_g38_1.Y
flag	spare_g38_9	D	spare_g38_5.Y
flag	spare_g38_9	CLK	clknet_leaf_78_clk_core
flag	spare_g38_9	RESET_B	net4229
flag	spare_g38_9	SCE	net7489
scan	spare_g38_9	SCD	u_register_file.g_config\[1\].value\[4\]
scan	loop_ki_port\[6\]$_DFF_PP0_	SCD	spare_g38_9.Q
read	spare_g44_8	A0	eco12_n1354
read	spare_g44_8	A1	spare_g38_9.Q
read	spare_g44_8	S	eco12_n432
read	u_register_file.access_rdata\[14\]$_DFF_PP0_	D	spare_g44_8.X
revision	eco12_1523	A1	rev_alt_0.L_HI
