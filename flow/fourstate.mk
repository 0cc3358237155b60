FOURSTATE_WORK    ?= $(CURDIR)/build/fourstate
FOURSTATE_TILE_V  ?= $(CURDIR)/build/crc_tile/results/asap7/crc_tile/base/1_2_yosys.v
FOURSTATE_BLOCK_SYNTH = $(CURDIR)/build/guntur_crc/results/asap7/guntur_crc/base/1_2_yosys.v

# The block's own netlist when its flow has one, else a netlist mapped here with the tile as a
# black box. Either can be replaced on the command line, for instance by the final netlists.
FOURSTATE_BLOCK_V ?= $(if $(wildcard $(FOURSTATE_BLOCK_SYNTH)),$(FOURSTATE_BLOCK_SYNTH),$(FOURSTATE_WORK)/guntur_crc.v)

# With both layout databases given, a cell is switched when its power pin is on VDD_RX, which
# also catches the buffers that the flow adds. Without them the datapath units are found by name.
FOURSTATE_TILE_ODB  ?=
FOURSTATE_BLOCK_ODB ?=
FOURSTATE_RUNS      ?= reset standby rail rail_at_fall
FOURSTATE_SELFTESTS ?=
FOURSTATE_JOBS      ?= 4
FOURSTATE_PERIOD_NS ?= 1.0

FOURSTATE_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FOURSTATE_WRAPPERS = rtl/crc_sync.sv rtl/crc_reset_sync.sv rtl/crc_iso_clamp.sv
FOURSTATE_RTL   = $(shell python3 -c 'import json; tile = set(json.load(open("designs/crc_tile.json"))["files"]); \
	print(*[f for f in json.load(open("designs/guntur_crc.json"))["files"] if f not in tile])')
FOURSTATE_BENCH = $(wildcard tests/fourstate/*.sv) scripts/fourstate.py
FOURSTATE_ARGS  = --block $(FOURSTATE_BLOCK_V) --tile $(FOURSTATE_TILE_V) --jobs $(FOURSTATE_JOBS) --period-ns $(FOURSTATE_PERIOD_NS) \
	$(if $(FOURSTATE_TILE_ODB),--tile-odb $(FOURSTATE_TILE_ODB)) \
	$(if $(FOURSTATE_BLOCK_ODB),--block-odb $(FOURSTATE_BLOCK_ODB))

.PHONY: fourstate fourstate-reset fourstate-rail fourstate-selftest fourstate-block

fourstate: $(FOURSTATE_BLOCK_V) $(FOURSTATE_TILE_V) $(FOURSTATE_BENCH)
	python3 scripts/fourstate.py run $(FOURSTATE_ARGS) --runs "$(FOURSTATE_RUNS)" --work $(FOURSTATE_WORK)

fourstate-reset:
	$(MAKE) fourstate FOURSTATE_RUNS=reset

fourstate-rail:
	$(MAKE) fourstate FOURSTATE_RUNS="rail rail_at_fall"

# Each bad netlist must make its run fail. FOURSTATE_SELFTESTS picks some by name.
fourstate-selftest: $(FOURSTATE_BLOCK_V) $(FOURSTATE_TILE_V) $(FOURSTATE_BENCH)
	python3 scripts/fourstate.py selftest $(FOURSTATE_ARGS) --work $(FOURSTATE_WORK)/selftest \
	  $(if $(FOURSTATE_SELFTESTS),--tests "$(FOURSTATE_SELFTESTS)")

fourstate-block: $(FOURSTATE_WORK)/guntur_crc.v

# The wrappers instantiate kit cells, which are read as black boxes. Cells keep the names of
# the registers they implement, so the bench finds the counters.
FOURSTATE_YOSYS = \
  read_liberty -lib $(FOURSTATE_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz; \
  read_liberty -lib $(FOURSTATE_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
  read_verilog -lib $(FOURSTATE_TILE_V); \
  read_slang $(FOURSTATE_WRAPPERS) $(FOURSTATE_RTL) --top guntur_crc; \
  hierarchy -check -top guntur_crc; \
  synth -top guntur_crc; \
  rename -wire; \
  dfflegalize -cell $$_DFF_P_ 01 -cell $$_DFF_PN0_ 01; \
  dfflibmap -liberty $(FOURSTATE_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    -dont_use *x1p* -dont_use DFFHQx4* -dont_use SDF* -dont_use ICG*; \
  abc -D 1000 -dont_use *xp* -dont_use *x1p* \
    -liberty $(FOURSTATE_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    -liberty $(FOURSTATE_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    -liberty $(FOURSTATE_LIB)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    -liberty $(FOURSTATE_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz; \
  setundef -zero; \
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L; \
  opt_clean -purge; \
  tee -o $(FOURSTATE_WORK)/block_stat.txt stat; \
  write_verilog -noattr -noexpr $(FOURSTATE_WORK)/guntur_crc.v

$(FOURSTATE_WORK)/guntur_crc.v: designs/guntur_crc.json $(FOURSTATE_WRAPPERS) $(FOURSTATE_RTL) $(FOURSTATE_TILE_V)
	mkdir -p $(FOURSTATE_WORK)
	yosys -q -l $(FOURSTATE_WORK)/block_synth.log -p '$(FOURSTATE_YOSYS)'
