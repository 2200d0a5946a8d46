# ============================================================================
# next_round.tcl    A further round of a fill-step repair in a session of
#                   its own
# ============================================================================

# The fill step's hook (BDM_ROUND_SCRIPT) hands each round after the first
# to a new OpenROAD session, since a second detailed_route in one session,
# after cells had been resized, stopped on a segmentation fault. This
# session loads the previous round's layout as the step loads its own, and
# sources the hook again, which reads its round from the environment.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_round.odb 5_route.sdc
source $::env(BDM_ROUND_SCRIPT)
