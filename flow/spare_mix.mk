# ------------------------------------------------------------------------------
# spare_mix.mk    Contents of a spare group
# ------------------------------------------------------------------------------

# Every group holds the mix below in LVT, and one more tie cell that holds
# all of the group's inputs low. A metal-only change maps its gates onto
# these functions.
SPARE_CELL_SUFFIX = _ASAP7_75t_L
SPARE_TIE_CELL    = TIELOx1
SPARE_MIX         = INVx2:2 BUFx2:1 NAND2x1:2 NOR2x1:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 OAI22x1:1 \
                    XOR2x1:1 XNOR2x1:1 SDFHx1:1 TIEHIx1:1 TIELOx1:1
