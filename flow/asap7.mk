# ============================================================================
# asap7.mk: platform settings shared by both levels
# ============================================================================

export PLATFORM     = asap7
export CORNER       = WC
export NUM_CORES    = 4

# LVT comes first, so flops, clock buffers and ties are LVT. RVT holds the
# port driver of the constraints and the slower cells that the resizer may
# use. SLVT stays out (0% of the 35% allowed) while placement has slack.
export ASAP7_USE_VT = LVT RVT

# Synthesis would map every flop to DFFHQx4, which has no scan twin. The
# platform overwrites this list, so make takes it on its command line.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SRAMS              := fakeram7_64x256 fakeram7_64x28
SRAM_LEFS          := $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
SRAM_LIBS          := $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
