# Layout settings of the spare-cell base (release 1.4), over flow/config.mk
# make ECO=spare reads this file after flow/config.mk. The stage scripts are in flow/spare/.
STAGE_SCRIPT_DIR = flow/spare

# Grid
# Cluster centres stand on a square grid of this pitch (um) over the rows, and on a grid of half
# the pitch where the control units' cells are at least SPARE_CONTROL_SHARE of a tile's cells. A
# point inside a macro or its halo takes no cluster.
export SPARE_PITCH = 20
export SPARE_CONTROL_UNITS = u_csr.* u_subread_in.* u_sequencer.* u_consensus.*
export SPARE_CONTROL_SHARE = 0.35
export SPARE_CONTROL_MIN_CELLS = 80

# Every standard cell lies within this distance (um) of a cluster centre, or the stage fails.
export SPARE_DISTANCE_MAX = 16

# A spare lies within this distance (um) of its grid point.
export SPARE_REACH = 6

# Mix of a cluster, master and count; all regular Vt
export SPARE_MIX = INVx1 2 INVx2 1 BUFx2 1 NAND2xp5 2 NOR2xp33 2 AOI21xp5 1 OAI21xp5 1 XOR2xp5 1 \
	DFFHQNx1 1 SDFHx1 1 DFFASRHQNx1 1
export SPARE_CONTROL_MIX = INVx1 2 INVx2 1 BUFx2 1 NAND2xp5 2 NOR2xp33 2 AOI21xp5 1 OAI21xp5 1 XOR2xp5 1 \
	DFFHQNx1 1 SDFHx1 2 DFFASRHQNx1 1
export SPARE_VT = R
