# SPARE-CELL SETTINGS
# One cluster: inverters (a pair and a stronger one), two BUFx4f, two-input NAND and NOR, a
# three-input NAND, AOI and OAI gates, the XOR2, XNOR2 and AO221 of the 1.2 ECO, an AO22 for a
# multiplexer, and two scan flops; all RVT.
SPARE_MIX := INVx1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 1 BUFx4f_ASAP7_75t_R 2 \
	NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 NAND3x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 \
	AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 AO221x1_ASAP7_75t_R 1 \
	AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
SPARE_PREFIX := spare_
SPARE_SETTINGS = SPARE_PREFIX=$(SPARE_PREFIX) SPARE_MIX='$(SPARE_MIX)' SPARE_TIE_CELL=TIELOx1_ASAP7_75t_R SPARE_TIES=3 \
	SPARE_MIN_CELLS=30 SPARE_REGION=8
# A worst slack may lose this much (ps) to the rerouted neighbours, and no new hold end may fall
# under the hold stage's margin.
SPARE_TOLERANCE := 1.0
SPARE_HOLD_MARGIN := 5

# Largest tile side (um) at each level
BANK_SPARE_PITCH := 40
TOP_SPARE_PITCH := 40
