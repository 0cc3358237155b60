# PATCHED COPY
# rtl/ and tb/ stay at release 1.0, so that the release's database can always be rebuilt. The
# changes since then are patches in eco/, applied in order to a copy of both.
ECO_TREE    = build/eco/tree
ECO_PATCHES = eco/snapshot_clear_rtl.patch eco/snapshot_clear_tb.patch
ECO_STAMPS  = build/eco/stamps

.PHONY: eco-tree eco-synth

$(eval $(call content_stamp,$(ECO_STAMPS)/tree,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)))

eco-tree: $(ECO_TREE)/applied

# $(call patched_copy,TREE,PATCHES)
define patched_copy
rm -rf $(1)
mkdir -p $(1)
cp -r rtl tb $(1)/
for patch in $(2); do patch -p1 -s -d $(1) < $$patch || exit 1; done
touch $(1)/applied
endef

$(ECO_TREE)/applied: $(ECO_STAMPS)/tree
	$(call patched_copy,$(ECO_TREE),$(ECO_PATCHES))

# SYNTHESIS OF THE PATCHED RTL
# With the release's settings. Its netlist names the registers that the gate-level patch must
# reproduce, and equivalence compares the changed database with it.
ECO_WORK    ?= $(CURDIR)/build/guntur_crc_eco
ECO_CONFIG  := $(CURDIR)/flow/guntur_crc/eco_config.mk
ECO_RESULTS  = $(ECO_WORK)/results/asap7/guntur_crc/base
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(ECO_WORK) NUM_CORES=$(BLOCK_THREADS) \
	DONT_USE_CELLS='$(BLOCK_DONT_USE)'

# Only the RTL patches count here: a change to the bench's patch writes the copy again but
# leaves the netlist as it is.
ECO_RTL_PATCHES = $(filter %_rtl.patch,$(ECO_PATCHES))

$(eval $(call content_stamp,$(ECO_STAMPS)/synth,$(ECO_RTL_PATCHES) $(BLOCK_RTL) $(BLOCK_SDC) $(BLOCK_TILE) \
	flow/guntur_crc/config.mk flow/guntur_crc/eco_config.mk))

eco-synth: $(ECO_RESULTS)/1_synth.odb

$(ECO_RESULTS)/1_synth.odb: $(ECO_STAMPS)/synth | $(ECO_TREE)/applied
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) DONT_USE_CELLS='$(BLOCK_SYNTH_DONT_USE)' synth

# ECO STAGE
# On release 1.0's routed database. The script writes 6_1_fill.odb, and the flow's last
# steps write the final netlist, parasitics, DEF and GDS from it.
.PHONY: eco-final

$(eval $(call content_stamp,$(ECO_STAMPS)/eco,flow/guntur_crc/eco_clear.tcl))

eco-final: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/1_synth.odb

# The script patches gates by query and reads no netlist, so the synthesis only has to exist
# (it makes the folder): a newer netlist of the same RTL does not route the block again.
$(ECO_RESULTS)/6_1_fill.odb: $(BLOCK_RESULTS)/6_final.gds $(ECO_STAMPS)/eco | $(ECO_RESULTS)/1_synth.odb
	cp $(BLOCK_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(BLOCK_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/guntur_crc/eco_clear.tcl RUN_LOG_NAME_STEM=5_3_eco_clear \
	    ECO_START_CHAINS=$(BLOCK_RESULTS)/scan_chains.csv

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
