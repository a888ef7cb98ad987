# ============================================================================
# metal_eco.mk : release 1.3, metal-only ECO on the rebuilt release 1.2
# ============================================================================

# The start is release 1.2 of both levels, rebuilt by its own Makefile from
# its commit in this repository's history and matched to its base layer
# records. The patched RTL of rtl/ is synthesized as the reference, and the
# top's spare cells are reconnected in metal alone. The lane is the start's.
RELEASES      := release/releases.csv
START_RELEASE := 1.2
START_COMMIT   = $(shell awk -F, '$$1 == "$(START_RELEASE)" {print $$2}' $(RELEASES))
START         := $(BUILD)/start
START_LEVELS  := $(START)/src/build
START_TOP     := $(START_LEVELS)/flu_top

ECO_BUILD  := $(BUILD)/release_1_3
ECO_LANE   := $(ECO_BUILD)/flu_lane
ECO_TOP    := $(ECO_BUILD)/flu_top
ECO_SYNTH  := $(ECO_BUILD)/synth
ECO_DERIVE := $(ECO_BUILD)/derive

ECO_LANE_VIEWS := $(ECO_LANE)/flu_lane.lef $(ECO_LANE)/flu_lane_slow.lib $(ECO_LANE)/flu_lane_fast.lib \
                  $(ECO_LANE)/flu_lane_typ.lib $(ECO_LANE)/flu_lane_slow.latency $(ECO_LANE)/flu_lane_fast.latency

$(ECO_TOP)/%: export LEVEL       = flu_top
$(ECO_TOP)/%: export RESULTS_DIR = $(ECO_TOP)
$(ECO_TOP)/%: export REPORTS_DIR = $(ECO_TOP)/reports
$(ECO_TOP)/%: export SDC_FILE    = $(TOP_SDC)
$(ECO_TOP)/%: export BLOCK_LEFS  = $(ECO_LANE)/flu_lane.lef
$(ECO_TOP)/%: export BLOCK_LIBS  = $(ECO_LANE)/flu_lane_slow.lib
$(ECO_TOP)/%: export BLOCK_FAST_LIBS = $(ECO_LANE)/flu_lane_fast.lib
$(ECO_TOP)/%: export BLOCK_TREE_LATENCY = mean

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The release's sources come out of this repository's history. A clone
# without that commit cannot build the release, and stops here.
$(START)/source.inputs: $(RELEASES) FORCE
	@test -n "$(START_COMMIT)" || { echo "no commit for release $(START_RELEASE) in $(RELEASES)"; exit 1; }
	@git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null \
	  || { echo "commit $(START_COMMIT) of release $(START_RELEASE) is not in this clone's history"; exit 1; }
	$(call record_inputs,$(START_COMMIT))
$(START)/src/Makefile: $(START)/source.inputs
	rm -rf $(START)/src.new && mkdir -p $(START)/src.new
	git archive $(START_COMMIT) | tar -x -C $(START)/src.new
	if test -d $(START)/src/build; then mv $(START)/src/build $(START)/src.new/build; fi
	rm -rf $(START)/src && mv $(START)/src.new $(START)/src
	touch $@

# The release's own Makefile rebuilds both levels to GDS and the lane's
# views, and does nothing where its input records are unchanged. It runs
# without this run's flags and command-line settings, which would reach it
# otherwise. The start is then matched to the release's base layer records,
# and everything after waits for a match.
.PHONY: start
start: $(START)/src/Makefile
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) -C $(START)/src --no-print-directory \
	  final-lane views-lane final-top
	@failed=0; for level in flu_lane flu_top; do \
	  python3 scripts/base_layers.py check --def $(START_LEVELS)/$$level/final.def \
	    --record release/$(START_RELEASE)/$$level.base --kit $(BASE_KIT) --tools '$(TOOL_RELEASES)' \
	    || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "the rebuilt start does not match release $(START_RELEASE)"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(START_LEVELS)/flu_lane/final.def $(START_TOP)/final.def > $(START)/matched.new
	@if cmp -s $(START)/matched.new $(START)/matched; then rm $(START)/matched.new; \
	 else mv $(START)/matched.new $(START)/matched; fi
	ln -sfn ../start/src/build/flu_lane $(ECO_LANE)

$(START)/matched: start ;

# The start's files are made by its own Makefile in the start target. The
# release's lane is read through its link.
$(START_TOP)/final.odb $(START_TOP)/final.def $(START_TOP)/final.v $(ECO_LANE)/final.gds \
  $(ECO_LANE_VIEWS): $(START)/matched ;

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# Synthesized as the release's own flow synthesizes the top, with the
# start's lane as a hardened block.
$(ECO_SYNTH)/1_synth.inputs: $(TOP_RTL) $(TOP_SDC) $(START)/matched $(ECO_LANE)/flu_lane_slow.lib \
    tools/synth.tcl tools/tools.mk FORCE
	$(call record_inputs,$(TOP_LIBS) $(SYNTH_DONT_USE))
$(ECO_SYNTH)/1_synth.v: $(ECO_SYNTH)/1_synth.inputs
	$(call synthesize,flu_top,$(TOP_RTL),$(TOP_SDC),$(TOP_LIBS) $(ECO_LANE)/flu_lane_slow.lib,flu_lane,$(ECO_SYNTH))

# ----------------------------------------------------------------------------
# Derivation of the edit
# ----------------------------------------------------------------------------
# Scan is held off, since the patch is compared in function.
ECO_LIBERTY = $(CELL_LIB) $(call SRAM_LIB,RM_IHPSG13_2P_256x32_c2_bm_bist) $(ECO_LANE)/flu_lane_slow.lib

# The derivation empties its folder first, so its record stands beside it.
$(ECO_BUILD)/derive.inputs: $(ECO_SYNTH)/1_synth.v $(START)/matched scripts/eco_derive.py \
    scripts/netlist_logic.py FORCE
	$(call record_inputs)
$(ECO_DERIVE)/edit.json: $(ECO_BUILD)/derive.inputs
	python3 scripts/eco_derive.py derive --start $(START_TOP)/final.v --start-def $(START_TOP)/final.def \
	  --patched $(ECO_SYNTH)/1_synth.v --liberty $(ECO_LIBERTY) \
	  --constant scan_en=0 --constant scan_mode=0 --out $(ECO_DERIVE)
$(ECO_DERIVE)/proved: $(ECO_DERIVE)/edit.json
	$(call prove_cones,$(ECO_DERIVE))
	touch $@
$(ECO_DERIVE)/edit.txt: $(ECO_DERIVE)/proved
	python3 scripts/eco_derive.py finish --out $(ECO_DERIVE)

# ----------------------------------------------------------------------------
# Edit, final views and GDS
# ----------------------------------------------------------------------------
$(ECO_TOP)/eco_metal.inputs: $(ECO_DERIVE)/edit.txt $(START_TOP)/final.odb $(ECO_LANE_VIEWS) flow/eco_metal.tcl \
    flow/flu_top.tcl $(TOP_SDC) $(FLOW_LATE) FORCE
	$(call record_inputs)
$(ECO_TOP)/eco_metal.odb: $(ECO_TOP)/eco_metal.inputs
	mkdir -p $(ECO_TOP)/reports
	cp $(START_TOP)/reports/scan_chains.txt $(ECO_TOP)/reports/
	$(call place_route,flow/eco_metal.tcl,$(ECO_TOP),eco_metal,\
	  ECO_START=$(START_TOP)/final.odb ECO_EDIT=$(ECO_DERIVE)/edit.txt,$(ROUTE_THREADS))

$(ECO_TOP)/eco_final.inputs: $(ECO_TOP)/eco_metal.odb $(ECO_LANE_VIEWS) flow/eco_metal_final.tcl \
    flow/flu_top.tcl $(TOP_SDC) $(FLOW_LATE) FORCE
	$(call record_inputs)
$(ECO_TOP)/final.def: $(ECO_TOP)/eco_final.inputs
	$(call place_route,flow/eco_metal_final.tcl,$(ECO_TOP),eco_final)
$(ECO_TOP)/final.odb $(ECO_TOP)/final.v: $(ECO_TOP)/final.def ;

$(ECO_TOP)/gds.inputs: $(ECO_TOP)/final.def $(ECO_LANE)/final.gds $(ECO_LANE)/flu_lane.lef $(GDS_INPUTS) FORCE
	$(call record_inputs)
$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	$(call stream_gds,$(ECO_TOP),flu_top,$(SRAM_GDS) $(ECO_LANE)/final.gds)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: release-eco eco-clock-wires

release-eco: $(ECO_TOP)/final.gds

# Every clock net keeps the start's wires. The check reads both DEFs as they
# stand.
eco-clock-wires:
	python3 scripts/compare_clock_wires.py $(START_TOP)/final.def $(ECO_TOP)/final.def

# The proofs of a derivation's candidate nets again, on the cones as they
# stand in PROVE_DIR
PROVE_DIR ?= $(ECO_DERIVE)

.PHONY: prove-cones
prove-cones:
	$(call prove_cones,$(PROVE_DIR))

# ----------------------------------------------------------------------------
# Paths through the edit
# ----------------------------------------------------------------------------
# The sign-off command lists only its worst paths, so the paths through the
# edit's spare cells are timed flat, both levels' routed netlists and
# extractions, at the slow corner for setup and the fast one for hold (each
# session reports both). The last cell named is the read data bit's driver,
# whose worst setup path is written out in full.
ECO_PATH_CELLS := u_spare_12/u_nand_0 u_spare_12/u_inv_1 u_spare_12/u_a21oi u_spare_12/u_inv_0 \
                  u_spare_12/u_dff u_spare_12/u_nand_1 u_spare_0/u_inv_1 u_spare_0/u_nor_0 \
                  u_spare_0/u_inv_0
ECO_PATHS      := $(ECO_BUILD)/eco_paths

# $(call eco_path_session,CORNER)
define eco_path_session
	$(call place_route,scripts/eco_paths.tcl,$(ECO_PATHS),eco_paths_$(1),LANE_DIR=$(ECO_LANE) TOP_DIR=$(ECO_TOP) FLAT_DIR=$(ECO_PATHS) SIGNOFF_MODE=func FLAT_CORNER=$(1) ECO_CELLS="$(ECO_PATH_CELLS)",$(FLAT_THREADS))

endef

.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_PATHS) && rm -f $(ECO_PATHS)/eco_paths_*
	$(foreach corner,slow fast,$(call eco_path_session,$(corner)))
	grep -h '^eco paths' $(ECO_PATHS)/logs/eco_paths_slow.log $(ECO_PATHS)/logs/eco_paths_fast.log
