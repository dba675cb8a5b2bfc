# ============================================================================
# settings.mk  Device, seeds and flash layout of the flow
# ============================================================================

# ============================================================================
# Device
# ============================================================================

DEVICE       := --85k --package CABGA381 --speed 8
IODB         := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

# ============================================================================
# Synthesis
# ============================================================================

TOP          := gorget_top
# Compares against constants go to LUTs rather than carry chains, each of
# which needs a feed cell to bring its carry out to logic (676 cells fewer
# on the sources of 9121c8d, runs/pnr-full)
SYNTH_FLAGS  := -nowidelut -cmp2softlogic -top $(TOP)

# ============================================================================
# Place and route
# ============================================================================

# The release seeds. The committed seed, one of them, is set in
# committed_seed.mk, outside the design sources; at release it must meet
# timing, and at least one of the other three must too.
RELEASE_SEEDS := 1 2 3 4
# The pre-place script holds each port's receive and transmit logic beside
# its own link bank (runs/floorplan).
PLACER       := --placer static --pre-place flow/floorplan.py
# A seed whose routing has not converged by then is stopped and fails. At
# 150 minutes, six of the eight seeds of runs 15 and 16 were stopped with
# 21,157 to 106,973 arcs left, five of them under 52,000 and still falling
# by about 5,000 per 20,000 router iterations; seed 2 of run 15 routed its
# last 27,000 arcs in 33 minutes (runs/pnr-full, run 17).
PNR_TIMEOUT  := 240m

# ============================================================================
# Bitstream and flash image
# ============================================================================

# 128 Mbit flash. The primary image boots from 0 inside the 8 MiB slot that
# the flash bridge may program and erase. The golden image starts the upper
# half, and the jump table that the device follows after a failed primary
# takes the last page of the flash.
FLASH_MBIT   := 128
PRIMARY_ADDR := 0x000000
GOLDEN_ADDR  := 0x800000
CONFIG_MHZ   := 62.0
TRELLIS_DB   := /usr/local/share/trellis/database

# Both images read with fast-read (0x0B). Many flashes answer a quad read
# only with their quad-enable bit set, so a qspi primary would fail on every
# boot of such a part, and check_flash.py refuses qspi in either image.
SPI_MODE     := fast-read
GOLDEN_SPI_MODE := fast-read
