# =============================================================================
# control_patch.tsv  Register-file part of release 1.2.1, written by hand
# =============================================================================
# Rows as in the generated list: action, instance, kind, pin, net. Base nets
# reused: u_shared._17196_ (word address bits 13 to 4 zero), u_shared._17152_
# (bits 3 to 0 equal to 0xD), u_shared._17129_ (no write executes, or the
# core is busy), u_shared._06010_ (strobe of byte 0), _0753_ (write data bit
# 0), u_shared._13526_ (core out of reset), net29623 (count not done),
# net29576 (core reset), u_shared._17320_ and u_shared._17321_ (response
# error and its complement, core reset included), u_shared._28117_ (read
# data bit 0 before the error mask, 0 at word 0x00D).
# The spare flop holds AVG_RESTART and has only QN, so its complement feeds
# the hold term and one inverter gives the true value to the readers.
# The read term joins bit 0 through one OR2 behind the read tree, because
# that tree holds the lanes' status reads and has the least slack. The
# response register's error input then takes the new error's complement.
# register	spare_c17_sdfhx1_0	u_shared.u_regs.avg_restart$_DFFE_PP_

# new nets
new_net	eco_control_hit
new_net	eco_control_byte0_n
new_net	eco_control_write
new_net	eco_control_keep
new_net	eco_control_next_n
new_net	eco_control_next
new_net	eco_control_avg_restart
new_net	eco_control_idle
new_net	eco_control_hit_idle
new_net	eco_control_error
new_net	eco_control_read_bit
new_net	eco_control_read
new_net	eco_control_no_error

# decode of word 0x00D and the write of byte 0
untie	spare_c17_and2x2_0	A	spare_c17_tie
connect	spare_c17_and2x2_0	AND2x2_ASAP7_75t_R	A	u_shared._17196_
untie	spare_c17_and2x2_0	B	spare_c17_tie
connect	spare_c17_and2x2_0	AND2x2_ASAP7_75t_R	B	u_shared._17152_
connect	spare_c17_and2x2_0	AND2x2_ASAP7_75t_R	Y	eco_control_hit
untie	spare_c17_nand2x1_0	A	spare_c17_tie
connect	spare_c17_nand2x1_0	NAND2x1_ASAP7_75t_R	A	eco_control_hit
untie	spare_c17_nand2x1_0	B	spare_c17_tie
connect	spare_c17_nand2x1_0	NAND2x1_ASAP7_75t_R	B	u_shared._06010_
connect	spare_c17_nand2x1_0	NAND2x1_ASAP7_75t_R	Y	eco_control_byte0_n
untie	spare_c17_nor2x1_0	A	spare_c17_tie
connect	spare_c17_nor2x1_0	NOR2x1_ASAP7_75t_R	A	u_shared._17129_
untie	spare_c17_nor2x1_0	B	spare_c17_tie
connect	spare_c17_nor2x1_0	NOR2x1_ASAP7_75t_R	B	eco_control_byte0_n
connect	spare_c17_nor2x1_0	NOR2x1_ASAP7_75t_R	Y	eco_control_write

# CONTROL register, set by the core reset
untie	spare_c17_nor2x1_1	A	spare_c17_tie
connect	spare_c17_nor2x1_1	NOR2x1_ASAP7_75t_R	A	eco_control_write
untie	spare_c17_nor2x1_1	B	spare_c17_tie
connect	spare_c17_nor2x1_1	NOR2x1_ASAP7_75t_R	B	spare_c17_sdfhx1_0_scan_QN
connect	spare_c17_nor2x1_1	NOR2x1_ASAP7_75t_R	Y	eco_control_keep
untie	spare_c17_aoi21x1_0	A1	spare_c17_tie
connect	spare_c17_aoi21x1_0	AOI21x1_ASAP7_75t_R	A1	eco_control_write
untie	spare_c17_aoi21x1_0	A2	spare_c17_tie
connect	spare_c17_aoi21x1_0	AOI21x1_ASAP7_75t_R	A2	_0753_
untie	spare_c17_aoi21x1_0	B	spare_c17_tie
connect	spare_c17_aoi21x1_0	AOI21x1_ASAP7_75t_R	B	eco_control_keep
connect	spare_c17_aoi21x1_0	AOI21x1_ASAP7_75t_R	Y	eco_control_next_n
untie	spare_c17_nand2x1_1	A	spare_c17_tie
connect	spare_c17_nand2x1_1	NAND2x1_ASAP7_75t_R	A	u_shared._13526_
untie	spare_c17_nand2x1_1	B	spare_c17_tie
connect	spare_c17_nand2x1_1	NAND2x1_ASAP7_75t_R	B	eco_control_next_n
connect	spare_c17_nand2x1_1	NAND2x1_ASAP7_75t_R	Y	eco_control_next
untie	spare_c17_sdfhx1_0	D	spare_c17_tie
connect	spare_c17_sdfhx1_0	SDFHx1_ASAP7_75t_L	D	eco_control_next
untie	spare_c17_invx4_0	A	spare_c17_tie
connect	spare_c17_invx4_0	INVx4_ASAP7_75t_R	A	spare_c17_sdfhx1_0_scan_QN
connect	spare_c17_invx4_0	INVx4_ASAP7_75t_R	Y	eco_control_avg_restart

# no error at 0x0034 once the core is idle
untie	spare_c24_nor2x1_0	A	spare_c24_tie
connect	spare_c24_nor2x1_0	NOR2x1_ASAP7_75t_R	A	net29623
untie	spare_c24_nor2x1_0	B	spare_c24_tie
connect	spare_c24_nor2x1_0	NOR2x1_ASAP7_75t_R	B	net29576
connect	spare_c24_nor2x1_0	NOR2x1_ASAP7_75t_R	Y	eco_control_idle
untie	spare_c24_and2x2_0	A	spare_c24_tie
connect	spare_c24_and2x2_0	AND2x2_ASAP7_75t_R	A	eco_control_hit
untie	spare_c24_and2x2_0	B	spare_c24_tie
connect	spare_c24_and2x2_0	AND2x2_ASAP7_75t_R	B	eco_control_idle
connect	spare_c24_and2x2_0	AND2x2_ASAP7_75t_R	Y	eco_control_hit_idle
untie	spare_c24_nor2x1_1	A	spare_c24_tie
connect	spare_c24_nor2x1_1	NOR2x1_ASAP7_75t_R	A	u_shared._17321_
untie	spare_c24_nor2x1_1	B	spare_c24_tie
connect	spare_c24_nor2x1_1	NOR2x1_ASAP7_75t_R	B	eco_control_hit_idle
connect	spare_c24_nor2x1_1	NOR2x1_ASAP7_75t_R	Y	eco_control_error
rewire	u_shared._49391_	B2	u_shared._17320_	eco_control_error

# AVG_RESTART joined into read data bit 0
untie	spare_c24_and2x2_1	A	spare_c24_tie
connect	spare_c24_and2x2_1	AND2x2_ASAP7_75t_R	A	eco_control_hit_idle
untie	spare_c24_and2x2_1	B	spare_c24_tie
connect	spare_c24_and2x2_1	AND2x2_ASAP7_75t_R	B	eco_control_avg_restart
connect	spare_c24_and2x2_1	AND2x2_ASAP7_75t_R	Y	eco_control_read_bit
untie	spare_c24_or2x2_0	A	spare_c24_tie
connect	spare_c24_or2x2_0	OR2x2_ASAP7_75t_R	A	u_shared._28117_
untie	spare_c24_or2x2_0	B	spare_c24_tie
connect	spare_c24_or2x2_0	OR2x2_ASAP7_75t_R	B	eco_control_read_bit
connect	spare_c24_or2x2_0	OR2x2_ASAP7_75t_R	Y	eco_control_read
untie	spare_c24_invx2_0	A	spare_c24_tie
connect	spare_c24_invx2_0	INVx2_ASAP7_75t_R	A	eco_control_error
connect	spare_c24_invx2_0	INVx2_ASAP7_75t_R	Y	eco_control_no_error
rewire	u_shared._54745_	A1	u_shared._28117_	eco_control_read
rewire	u_shared._54745_	A3	u_shared._17321_	eco_control_no_error
