VIEWS_OUT      ?= $(CURDIR)/build/views
VIEWS_THREADS  ?= 2
TILE_VIEW_DIR   = $(VIEWS_OUT)/crc_tile
BLOCK_VIEW_DIR  = $(VIEWS_OUT)/guntur_crc
VIEWS_STAMPS    = $(VIEWS_OUT)/stamps
VIEWS_CORNERS   = slow fast typical

# The tile's views come from its flow, the block's from the routed database of the CLEAR ECO.
# Either can be pointed at a kept run, whose folder has no rule.
VIEWS_TILE_SOURCE  ?= $(TILE_VIEWS)
VIEWS_BLOCK_SOURCE ?= $(HANDOFF_RESULTS)
VIEWS_BLOCK_ROUTED ?= $(VIEWS_BLOCK_SOURCE)/6_final.gds

# A speed grade hands off its own mode files (VIEWS_SDC_SUFFIX=_1g25 for func_1g25.sdc and so
# on), and the block's timing views take its functional SDC.
VIEWS_SDC_SUFFIX ?=
VIEWS_MODES       = func standby shift
views_sdc         = $(addprefix constraints/$(1)/,common.sdc $(addsuffix $(VIEWS_SDC_SUFFIX).sdc,$(VIEWS_MODES)))
VIEWS_FUNC_SDC   ?= constraints/guntur_crc/func$(VIEWS_SDC_SUFFIX).sdc

.PHONY: tile-handoff block-handoff views-check

views: tile-handoff block-handoff
	du -sh $(TILE_VIEW_DIR) $(BLOCK_VIEW_DIR)

# PLATFORM
# The block's library lists and technology LEF, read once from ORFS.
VIEWS_PLATFORM = $(VIEWS_OUT)/platform.txt
views_platform = $$(sed -n 's/^$(1): //p' $(VIEWS_PLATFORM))
views_libs_slow    = $(call views_platform,WC_NLDM_LIB_FILES)
views_libs_fast    = $(call views_platform,BC_NLDM_LIB_FILES)
views_libs_typical = $(call views_platform,TC_NLDM_LIB_FILES)
views_volts_slow    = 0.63
views_volts_fast    = 0.77
views_volts_typical = 0.70

$(VIEWS_PLATFORM): $(BLOCK_CONFIG)
	mkdir -p $(@D)
	make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BLOCK_CONFIG) WORK_HOME=$(BLOCK_WORK) \
	  print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-TECH_LEF > $@.new
	test $$(grep -c '_LIB_FILES: /' $@.new) -eq 3
	mv $@.new $@

# TILE
TILE_COPIES = $(addprefix $(TILE_VIEW_DIR)/,crc_tile.lef crc_tile.v crc_tile.gds crc_tile.spef scan_chains.csv \
	$(foreach corner,$(VIEWS_CORNERS),crc_tile_$(corner).lib))
TILE_HANDOFF = $(TILE_COPIES) $(addprefix $(TILE_VIEW_DIR)/,$(call views_sdc,crc_tile)) \
	$(TILE_VIEW_DIR)/upf/crc_tile.upf
TILE_VIEW_CHECKS = $(addprefix $(TILE_VIEW_DIR)/checks/crc_tile_,lef.log $(addsuffix .log,$(VIEWS_CORNERS)))

tile-handoff: $(TILE_HANDOFF) $(TILE_VIEW_CHECKS) $(TILE_VIEW_DIR)/crc_tile_pins.csv

$(TILE_COPIES): $(TILE_VIEW_DIR)/%: $(VIEWS_TILE_SOURCE)/%
	mkdir -p $(@D)
	cp $< $@

$(TILE_VIEW_DIR)/constraints/crc_tile/%.sdc: constraints/crc_tile/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(TILE_VIEW_DIR)/upf/%.upf: upf/%.upf
	mkdir -p $(@D)
	cp $< $@

# BLOCK
# The SDC and UPF keep their paths from the repository root, where they find each other.
BLOCK_HANDOFF = $(addprefix $(BLOCK_VIEW_DIR)/,guntur_crc.lef guntur_crc.v guntur_crc.gds guntur_crc.spef \
	scan_chains.csv $(foreach corner,$(VIEWS_CORNERS),guntur_crc_$(corner).lib) \
	$(call views_sdc,guntur_crc) upf/guntur_crc.upf upf/crc_tile.upf \
	guntur_crc_pins.csv guntur_crc_bumps.csv)
BLOCK_VIEW_CHECKS = $(addprefix $(BLOCK_VIEW_DIR)/checks/guntur_crc_,lef.log $(addsuffix .log,$(VIEWS_CORNERS)))

block-handoff: $(BLOCK_HANDOFF) $(BLOCK_VIEW_CHECKS)

$(eval $(call content_stamp,$(VIEWS_STAMPS)/block_timing,flow/guntur_crc/views.tcl \
	flow/lib/set_clock_insertion.py $(BLOCK_SDC)))
$(eval $(call content_stamp,$(VIEWS_STAMPS)/block_pins,flow/guntur_crc/pin_view.tcl $(BLOCK_SDC)))
$(eval $(call content_stamp,$(VIEWS_STAMPS)/block_bumps,flow/guntur_crc/bump_view.tcl flow/guntur_crc/bumps.tcl \
	signoff/guntur_crc.bumps.toml))

# One corner a session, with that corner's tile view. The typical session also writes the
# abstract.
$(BLOCK_VIEW_DIR)/guntur_crc_%.lib: $(VIEWS_BLOCK_ROUTED) $(TILE_VIEW_DIR)/crc_tile_%.lib $(VIEWS_PLATFORM) \
		$(VIEWS_STAMPS)/block_timing
	mkdir -p $(BLOCK_VIEW_DIR)/logs
	VIEW_CORNER=$* VIEW_DIR=$(BLOCK_VIEW_DIR) VIEW_THREADS=$(VIEWS_THREADS) \
	VIEW_ODB=$(VIEWS_BLOCK_SOURCE)/6_final.odb VIEW_SPEF=$(VIEWS_BLOCK_SOURCE)/6_final.spef \
	VIEW_SDC=$(VIEWS_FUNC_SDC) VIEW_LIBS="$(views_libs_$*) $(TILE_VIEW_DIR)/crc_tile_$*.lib" \
	  openroad -exit -no_init flow/guntur_crc/views.tcl > $(BLOCK_VIEW_DIR)/logs/views_$*.log 2>&1 || \
	  { tail -20 $(BLOCK_VIEW_DIR)/logs/views_$*.log; exit 1; }
	tail -4 $(BLOCK_VIEW_DIR)/logs/views_$*.log

$(BLOCK_VIEW_DIR)/guntur_crc.lef: $(BLOCK_VIEW_DIR)/guntur_crc_typical.lib

$(BLOCK_VIEW_DIR)/guntur_crc.v $(BLOCK_VIEW_DIR)/guntur_crc.gds: $(BLOCK_VIEW_DIR)/guntur_crc.%: $(VIEWS_BLOCK_ROUTED)
	mkdir -p $(@D)
	cp $(VIEWS_BLOCK_SOURCE)/6_final.$* $@

$(BLOCK_VIEW_DIR)/scan_chains.csv: $(VIEWS_BLOCK_ROUTED)
	mkdir -p $(@D)
	cp $(VIEWS_BLOCK_SOURCE)/scan_chains.csv $@

# The final report extracts with model 0 of the kit's rules, which hold no other, so its SPEF
# stands for the slow, fast and typical corners alike. A second model would need an
# extraction for each corner.
VIEWS_RC_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(BLOCK_VIEW_DIR)/guntur_crc.spef: $(VIEWS_BLOCK_ROUTED)
	test "$$(grep -c '^DensityModel' $(VIEWS_RC_RULES))" = 1 || \
	  { echo "$(VIEWS_RC_RULES) holds more than one extraction model"; exit 1; }
	mkdir -p $(@D)
	cp $(VIEWS_BLOCK_SOURCE)/6_final.spef $@

$(BLOCK_VIEW_DIR)/constraints/guntur_crc/%.sdc: constraints/guntur_crc/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(BLOCK_VIEW_DIR)/upf/%.upf: upf/%.upf
	mkdir -p $(@D)
	cp $< $@

# PIN AND BUMP VIEWS
# A speed grade's pin views carry its own budgets and are committed under their own names
# (views/NAME_1g25_pins.csv), and views-check holds their pin columns to release 1.2's views.
$(BLOCK_VIEW_DIR)/guntur_crc_pins.csv: $(VIEWS_BLOCK_ROUTED) $(TILE_VIEW_DIR)/crc_tile_slow.lib $(VIEWS_PLATFORM) \
		$(VIEWS_STAMPS)/block_pins
	mkdir -p $(BLOCK_VIEW_DIR)/logs
	PIN_VIEW=$@ PIN_VIEW_DESIGN=guntur_crc PIN_VIEW_SDC_SUFFIX=$(VIEWS_SDC_SUFFIX) VIEW_ODB=$(VIEWS_BLOCK_SOURCE)/6_final.odb \
	VIEW_LIBS="$(views_libs_slow) $(TILE_VIEW_DIR)/crc_tile_slow.lib" \
	  openroad -exit -no_init flow/guntur_crc/pin_view.tcl > $(BLOCK_VIEW_DIR)/logs/pin_view.log 2>&1 || \
	  { tail -20 $(BLOCK_VIEW_DIR)/logs/pin_view.log; exit 1; }
	tail -1 $(BLOCK_VIEW_DIR)/logs/pin_view.log

# The tile's pin view comes from its routed database, so that a new layout keeps its pins.
VIEWS_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb

$(eval $(call content_stamp,$(VIEWS_STAMPS)/tile_pins,flow/guntur_crc/pin_view.tcl $(TILE_SDC)))

$(TILE_VIEW_DIR)/crc_tile_pins.csv: $(VIEWS_TILE_SOURCE)/crc_tile.gds $(VIEWS_PLATFORM) $(VIEWS_STAMPS)/tile_pins
	mkdir -p $(TILE_VIEW_DIR)/logs
	PIN_VIEW=$@ PIN_VIEW_DESIGN=crc_tile PIN_VIEW_SDC_SUFFIX=$(VIEWS_SDC_SUFFIX) VIEW_ODB=$(VIEWS_TILE_ODB) VIEW_LIBS="$(views_libs_slow)" \
	  openroad -exit -no_init flow/guntur_crc/pin_view.tcl > $(TILE_VIEW_DIR)/logs/pin_view.log 2>&1 || \
	  { tail -20 $(TILE_VIEW_DIR)/logs/pin_view.log; exit 1; }
	tail -1 $(TILE_VIEW_DIR)/logs/pin_view.log

$(BLOCK_VIEW_DIR)/guntur_crc_bumps.csv: $(VIEWS_BLOCK_ROUTED) $(VIEWS_STAMPS)/block_bumps
	mkdir -p $(BLOCK_VIEW_DIR)/logs
	BUMP_VIEW=$@ VIEW_ODB=$(VIEWS_BLOCK_SOURCE)/6_final.odb BUMP_SOURCES=signoff/guntur_crc.bumps.toml \
	  openroad -exit -no_init flow/guntur_crc/bump_view.tcl > $(BLOCK_VIEW_DIR)/logs/bump_view.log 2>&1 || \
	  { tail -20 $(BLOCK_VIEW_DIR)/logs/bump_view.log; exit 1; }
	tail -1 $(BLOCK_VIEW_DIR)/logs/bump_view.log

# CHECKS
# Each abstract is read into a fresh session, the block's against its pin view, and gives its
# pin list to the Liberty checks. Each Liberty view is read back into OpenSTA, held to the
# abstract's pins and its corner's voltage, and reports its insertion delays and a few arcs. A
# log is kept only when its check passes.
VIEWS_CHECK_ARCS = pb_data[0] pt_out_data[0] prdata[0] rx_data[0] pt_in_data[0]

# Outputs tied off in the netlist have no arc. The tile drives pready high and the upper half
# of its read data low.
views_untimed_crc_tile   = pready $(foreach bit,16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,prdata[$(bit)])
views_untimed_guntur_crc =

# $(call views_check_lef,CELL,PIN_VIEW)
define views_check_lef
	mkdir -p $(@D)
	TECH_LEF=$(call views_platform,TECH_LEF) CHECK_LEF=$< CHECK_CELL=$(1) CHECK_PINS_OUT=$(@D)/$(1)_pins.txt \
	CHECK_PIN_VIEW=$(2) openroad -exit -no_init flow/lib/check_lef.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@
	tail -2 $@
endef

# $(call views_check_liberty,CELL,CORNER)
define views_check_liberty
	CHECK_LIB=$< CHECK_CELL=$(1) CHECK_CLOCKS="clk pclk" CHECK_VOLTAGE=$(views_volts_$(2)) \
	CHECK_PINS=$(@D)/$(1)_pins.txt CHECK_ARCS="$(VIEWS_CHECK_ARCS)" CHECK_UNTIMED="$(views_untimed_$(1))" \
	  sta -no_init -no_splash -exit flow/lib/check_liberty.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@
	head -3 $@
endef

$(TILE_VIEW_DIR)/checks/crc_tile_lef.log: $(TILE_VIEW_DIR)/crc_tile.lef $(VIEWS_PLATFORM) flow/lib/check_lef.tcl
	$(call views_check_lef,crc_tile,)

$(BLOCK_VIEW_DIR)/checks/guntur_crc_lef.log: $(BLOCK_VIEW_DIR)/guntur_crc.lef $(BLOCK_VIEW_DIR)/guntur_crc_pins.csv \
		$(VIEWS_PLATFORM) flow/lib/check_lef.tcl
	$(call views_check_lef,guntur_crc,$(BLOCK_VIEW_DIR)/guntur_crc_pins.csv)

$(TILE_VIEW_DIR)/checks/crc_tile_%.log: $(TILE_VIEW_DIR)/crc_tile_%.lib $(TILE_VIEW_DIR)/checks/crc_tile_lef.log \
		flow/lib/check_liberty.tcl
	$(call views_check_liberty,crc_tile,$*)

$(BLOCK_VIEW_DIR)/checks/guntur_crc_%.log: $(BLOCK_VIEW_DIR)/guntur_crc_%.lib $(BLOCK_VIEW_DIR)/checks/guntur_crc_lef.log \
		flow/lib/check_liberty.tcl
	$(call views_check_liberty,guntur_crc,$*)

# COMMITTED VIEWS
# The pin and bump views are committed under views/ and must equal fresh ones.
views-check: $(BLOCK_VIEW_DIR)/guntur_crc_pins.csv $(BLOCK_VIEW_DIR)/guntur_crc_bumps.csv $(TILE_VIEW_DIR)/crc_tile_pins.csv
	status=0; for view in $^; do \
	  name=$$(basename $$view); committed=views/$${name%_pins.csv}$(if $(VIEWS_SDC_SUFFIX),$(VIEWS_SDC_SUFFIX)_pins.csv,_pins.csv); \
	  case $$name in *_pins.csv) ;; *) committed=views/$$name;; esac; \
	  diff -u $$committed $$view > $$view.diff || \
	    { echo "$$committed differs from the routed layout's, see $$view.diff"; status=1; }; \
	  if test -n "$(VIEWS_SDC_SUFFIX)" -a "$$committed" != views/$$name; then \
	    grep -v '^#' views/$$name | cut -d, -f1-6 > $$view.release; grep -v '^#' $$view | cut -d, -f1-6 > $$view.pins; \
	    cmp -s $$view.release $$view.pins || { echo "$$view moves a pin of views/$$name"; status=1; }; \
	  fi; \
	done; exit $$status
