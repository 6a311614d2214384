# Metal change of release 1.4 on the routed release 1.3 block, one
# connection made or broken a row, applied in order by eco/route_patch.tcl.
# A row with both nets moves the pin from one to the other; "-" is no net.
# New nets are named eco_*. Spares come from views/trs_tracker_spares.tsv.
# Nets of the 1.3 netlist: _068201_ is error_wait's next state, the AND3
# of transfer (hsel, hready, htrans[1]), unmapped and fab_rst_n, also read
# by the OR into error_resp; _068199_ is write_phase's next state, mapped
# and hwrite and fab_rst_n (mapped implies transfer); net25249, net24549,
# net24542 and net24547 carry haddr[2], haddr[3], haddr[4] and haddr[5]
# after their input buffers and the first hold buffer towards data_addr.
instance	pin	from	to	reason
spare_regs_03_nor2_0	A	spare_regs_03_low	net25249	haddr[2] after its hold buffer, as data_addr reads it, into the decode of the writable words 1 to 4; the buffer keeps hold at FF
spare_regs_03_nor2_0	B	spare_regs_03_low	net24549	haddr[3] after its hold buffer
spare_regs_03_nor2_0	Y	-	eco_low_bits_zero	NOR of haddr[3:2]: the word is 0, 4, 8 or 12
spare_regs_03_xor2_0	A	spare_regs_03_low	net24542	haddr[4] after its hold buffer
spare_regs_03_xor2_0	B	spare_regs_03_low	eco_low_bits_zero	haddr[4] XOR that NOR is the read-only test of words 0 to 7 (0, 5, 6, 7)
spare_regs_03_xor2_0	Y	-	eco_read_only_low	read-only among words 0 to 7
spare_regs_03_aoi22_0	A1	spare_regs_03_low	_068199_	next write_phase: a mapped write transfer out of reset
spare_regs_03_aoi22_0	A2	spare_regs_03_low	net24547	haddr[5] after its hold buffer: words 8 to 12 are read-only
spare_regs_03_aoi22_0	B1	spare_regs_03_low	_068199_	the mapped write again, for the AND with the low words' test
spare_regs_03_aoi22_0	B2	spare_regs_03_low	eco_read_only_low	read-only among words 0 to 7
spare_regs_03_aoi22_0	Y	-	eco_read_only_write_n	low for a mapped write to a read-only word
spare_regs_03_inv_0	A	spare_regs_03_low	_068201_	the 1.3 refusal term (transfer to an unmapped word, out of reset)
spare_regs_03_inv_0	Y	-	eco_unmapped_n	that term inverted, for the NAND that ORs both refusals
spare_regs_03_nand2_0	A	spare_regs_03_low	eco_unmapped_n	first refusal, inverted
spare_regs_03_nand2_0	B	spare_regs_03_low	eco_read_only_write_n	second refusal, inverted
spare_regs_03_nand2_0	Y	-	eco_refused	the 1.4 refusal term: unmapped transfer or write to a read-only word, out of reset
u_regs.error_wait$_SDFF_PP0_	D	_068201_	eco_refused	error_wait loads the 1.4 term
_124764_	B	_068201_	eco_refused	the OR into error_resp takes the 1.4 term
u_regs.g_revision[0].u_bit.g_high.u_revision_tie	H	u_regs.g_revision[0].u_bit.value	u_regs.g_revision[1].u_bit.value	bits 0 and 1 exchange their ties, 0.3 um apart: the TIEHI of bit 0 now drives bit 1, which reads 1
u_regs.g_revision[1].u_bit.g_low.u_revision_tie	L	u_regs.g_revision[1].u_bit.value	u_regs.g_revision[0].u_bit.value	and the TIELO of bit 1 drives bit 0, which reads 0; both ties stay in use and spare_revision_0 and 1 stay free
