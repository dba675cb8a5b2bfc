# ============================================================================
# committed_seed.mk  The place-and-route seed of the shipped image
# ============================================================================

# The primary and golden images are packed from this seed, and at release it
# must meet every clock and hold, with at least one other of RELEASE_SEEDS
# (flow/settings.mk). It sits outside the design sources that IMAGE_ID names
# (scripts/image_id.py), because IMAGE_ID is a constant of the netlist: a seed
# among those sources would change the netlist and so the placement of every
# seed, and no seed could be committed from a run of the netlist it ships.
# Placement and routing are deterministic for a netlist (runs/pnr-full, runs
# 24 and 25), so a seed committed after a run of the release seeds on the
# same design sources routes to the same figures in the release run, and the
# release record names the run that chose it.
SEED         := 3
