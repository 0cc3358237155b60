# WHAT-IF TIMING OF CELL SWAPS
# Candidate master swaps on a routed block, timed with sign-off's parasitics, libraries and
# constraints, before and after, in every mode at the slow and fast corners. WHATIF_SWAPS names
# the candidate files, written as calls of the swap ECO's procedures or replace_cell; without
# them the layout is timed as it stands. WHATIF_BUILD names the folder that now holds the build
# of the checkout that sign-off ran in, when the build has moved since. WHATIF_CONSTRAINTS names
# the checkout whose constraints are read, which must be those that sign-off read.
.PHONY: swap-whatif downsize-whatif

WHATIF_RESULTS      ?= build/guntur_crc_gated/results/asap7/guntur_crc/base
WHATIF_ODB          ?= $(WHATIF_RESULTS)/6_final.odb
WHATIF_SIGNOFF      ?= build/signoff/guntur_crc_gated
WHATIF_BUILD        ?=
WHATIF_CONSTRAINTS  ?= $(CURDIR)
WHATIF_SWAPS        ?=
WHATIF_MODES        ?= func standby shift
WHATIF_CORNERS      ?= SS FF
WHATIF_GROUPS       ?= clk pclk
WHATIF_ENDPOINTS    ?=
WHATIF_CLOCK_GROUPS ?=
WHATIF_THREADS      ?= 4
WHATIF_TIMEOUT      ?= 1800
WHATIF_OUT          ?= build/whatif

# Pin and instance patterns hold brackets and stars, so each goes to the shell quoted.
whatif_quoted = $(foreach word,$(1),'$(word)')

swap-whatif:
	$(PYTHON) scripts/eco_whatif.py --odb $(WHATIF_ODB) --signoff $(WHATIF_SIGNOFF) \
	    $(if $(WHATIF_BUILD),--build $(WHATIF_BUILD)) --constraints-root $(WHATIF_CONSTRAINTS) \
	    --swaps $(WHATIF_SWAPS) --modes $(WHATIF_MODES) --corners $(WHATIF_CORNERS) \
	    --groups $(WHATIF_GROUPS) --endpoints $(call whatif_quoted,$(WHATIF_ENDPOINTS)) \
	    --clock-groups $(call whatif_quoted,$(WHATIF_CLOCK_GROUPS)) \
	    --threads $(WHATIF_THREADS) --timeout $(WHATIF_TIMEOUT) --out $(WHATIF_OUT)

# DOWNSIZING WHAT-IF ON THE TILE
# OpenROAD's power recovery on the tile's routed layout, with the slow, fast and typical
# libraries and sign-off's parasitics for each in one session, since the recovery must see
# setup and hold together. Timing before and after, the number of cells resized and the power
# at the typical corner go to the log, and nothing is written back. On release 1.2's tile the
# recovery stops with a segmentation fault at its first resize, in the global router's
# callback on the routed database, so the target fails there.
DOWNSIZE_RESULTS ?= build/crc_tile_gated/results/asap7/crc_tile/base
DOWNSIZE_ODB     ?= $(DOWNSIZE_RESULTS)/6_final.odb
DOWNSIZE_SIGNOFF ?= build/signoff/crc_tile_gated
DOWNSIZE_BUILD   ?=
DOWNSIZE_PERCENT ?= 100
DOWNSIZE_MARGIN  ?= 30
DOWNSIZE_THREADS ?= 4
DOWNSIZE_OUT     ?= build/whatif/downsize

downsize-whatif:
	mkdir -p $(DOWNSIZE_OUT)
	DOWNSIZE_SIGNOFF=$(abspath $(DOWNSIZE_SIGNOFF)) DOWNSIZE_ODB=$(abspath $(DOWNSIZE_ODB)) \
	DOWNSIZE_BUILD=$(if $(DOWNSIZE_BUILD),$(abspath $(DOWNSIZE_BUILD))) DOWNSIZE_ROOT=$(abspath $(WHATIF_CONSTRAINTS)) \
	DOWNSIZE_PERCENT=$(DOWNSIZE_PERCENT) DOWNSIZE_MARGIN=$(DOWNSIZE_MARGIN) \
	    openroad -no_splash -no_init -threads $(DOWNSIZE_THREADS) -exit $(CURDIR)/scripts/downsize_whatif.tcl \
	    2>&1 | tee $(DOWNSIZE_OUT)/downsize.log; \
	test $${PIPESTATUS[0]} -eq 0
