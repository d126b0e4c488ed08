# Layout settings of revision 2, the ECO of release 1.0.1 (release 1.3), over flow/config.mk
# make ECO=rev2 reads this file after flow/config.mk. The stage scripts of the ECO are in flow/rev2/.
STAGE_SCRIPT_DIR = flow/rev2

# Cone plan
# The units that the RTL change writes. An endpoint outside them that changes value stops the plan,
# and a patch point must lie inside them.
export ECO_UNITS = u_csr.* u_subread_in.* sr_tready
export ECO_PREFIX = eco_rev2_

# New flops
# Synthesis maps every flop to DFFHQN, and the scan swap gives it its scan twin, as in release 1.0.1.
export ECO_FLOP_MAP = DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R

# Placement
# A new cell starts at the centre of the placed cells it connects to; detailed placement then takes
# the nearest free sites within this distance, with every start cell locked.
export ECO_PLACE_REACH = 20

# Repair
# Slew and capacitance margin of the ECO's own nets, in percent
export ECO_SLEW_MARGIN = 20
