# Written by scripts/drop_clear_table.py from revision B's routed netlist and the patched synthesis.
gate	kind	pins	function
drop_decode_n	NAND2x1	A=_043634_ B=net1173 Y=drop_decode_n	!(core_write && cross_addr[15:2] == 14'h0004)
drop_select_next	AOI22x1	A1=_025339_ A2=drop_decode_n B1=_025338_ B2=drop_select_n Y=drop_select_next	core_access ? decode : drop_clear_select
drop_select	SDFHx1	D=drop_select_next QN=drop_select_n	drop_clear_select
drop_clear	NOR2x1	A=drop_select_n B=_020157_ Y=drop_clear	drop_clear_select && access_done
drop_reset_nor	NOR2x1	A=net3647 B=drop_clear Y=drop_reset_nor	!(rst || drop_clear)
drop_reset_buffer	BUFx2	A=drop_reset_nor Y=drop_reset_n	count reset, low
drop_reset	INVx1	A=drop_reset_n Y=drop_reset	count reset, high
release_nor	NOR2x1	A=_052920_ B=u_regs.release_read Y=release_nor	!(bit 5 || release_read)
release_bit5	INVx1	A=release_nor Y=release_bit5	bit 5 || release_read

move	instance	pin	from	to
move	_100660_	B	net3647	drop_reset
move	_100682_	A	net3647	drop_reset
move	_100684_	A	net3627	drop_reset
move	_102360_	B	net3627	drop_reset
move	_104767_	A	net3647	drop_reset
move	_114637_	C	net2852	drop_reset
move	_126665_	C	net3647	drop_reset
move	_126673_	C	net3647	drop_reset
move	_100681_	C	net2872	drop_reset_n
move	_100683_	A3	net2872	drop_reset_n
move	_102566_	B	net2871	drop_reset_n
move	_102568_	B	net2871	drop_reset_n
move	_102572_	C	net2871	drop_reset_n
move	_111837_	A1	net2872	drop_reset_n
move	_111976_	C	net2871	drop_reset_n
move	_114633_	C	net2871	drop_reset_n
move	_114634_	A1	net2871	drop_reset_n
move	_114634_	B1	net2871	drop_reset_n
move	_114635_	A1	net2871	drop_reset_n
move	_114635_	B1	net2871	drop_reset_n
move	_114647_	B	net2871	drop_reset_n
move	_114650_	B	net2871	drop_reset_n
move	_114651_	A	net2871	drop_reset_n
move	_114652_	C	net2871	drop_reset_n
move	_114654_	A	net2871	drop_reset_n
move	_114655_	B	net2871	drop_reset_n
move	_114658_	A	net2871	drop_reset_n
move	_114662_	B	net2871	drop_reset_n
move	_114667_	B	net2871	drop_reset_n
move	_125231_	A1	net2872	drop_reset_n
move	_126669_	B	net2871	drop_reset_n
move	_126670_	A	net2871	drop_reset_n
move	_126671_	B	net2871	drop_reset_n
move	_126676_	B	net2871	drop_reset_n
move	_126677_	B	net2871	drop_reset_n
move	_080428_	A1	u_regs.release_read	tie_lo
move	u_regs.reg_rdata\[5\]$_DFFE_PP_	D	_052920_	release_bit5
