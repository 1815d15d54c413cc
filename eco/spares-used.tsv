# spare	master	function in release 1.2
spare_09_invx1_0	INVx1_ASAP7_75t_R	INV: release error flag
spare_09_nand2x1_0	NAND2x1_ASAP7_75t_R	NAND2: STATUS write in execution, inverted
spare_09_nand2x1_1	NAND2x1_ASAP7_75t_R	NAND2: STATUS read in execution, inverted
spare_09_nor2x1_0	NOR2x1_ASAP7_75t_R	NOR2: flag set and not cleared
spare_09_nor2x1_1	NOR2x1_ASAP7_75t_R	NOR2: flag held outside execution
spare_09_oa21x2_0	OA21x2_ASAP7_75t_R	OA21: flag next state, core reset clears
spare_24_ao22x1_0	AO22x1_ASAP7_75t_R	AND2: write data kept unless blanked
spare_35_ao21x1_0	AO21x1_ASAP7_75t_R	OR2: response data bit 5 with the flag
spare_35_nand2x1_0	NAND2x1_ASAP7_75t_R	NAND2: flag out of core reset, inverted
spare_35_nor2x1_0	NOR2x1_ASAP7_75t_R	NOR2: STATUS read of a set flag
spare_63_ao21x1_0	AO21x1_ASAP7_75t_R	AND2: address 0x0003 in execution
spare_63_ao22x1_0	AO22x1_ASAP7_75t_R	AND2: response status bit 0 cleared for a STATUS write
spare_63_invx1_0	INVx1_ASAP7_75t_R	INV: STATUS write in execution
spare_63_invx1_1	INVx1_ASAP7_75t_R	INV: release error pulse
spare_63_nand2x1_0	NAND2x1_ASAP7_75t_R	NAND2: register address and address bit 0
spare_63_nand2x1_1	NAND2x1_ASAP7_75t_R	NAND2: address bit 1 and execute
spare_63_nor2x1_0	NOR2x1_ASAP7_75t_R	NOR2: register address, bits 1 and 0, execute
spare_63_nor2x1_1	NOR2x1_ASAP7_75t_R	NOR2: clearing write, STATUS write with bit 5 set
spare_63_oa21x2_0	OA21x2_ASAP7_75t_R	OA21: flag next state, set wins, core reset clears
spare_63_sdfhx1_0	SDFHx1_ASAP7_75t_R	scan flop: STATUS.release_error
spare_63_sdfhx1_1	SDFHx1_ASAP7_75t_R	scan flop: response blank flag
