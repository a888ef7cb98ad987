# ============================================================================
# tools.mk : tool commands, options and recipes of the flow
# ============================================================================

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
EQUIV_TOOL  := eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
ROUTE_THREADS ?= 8
EQUIV_THREADS ?= 4

# Versions enter every stage's input record, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null; $(PNR_TOOL) -version 2>/dev/null; \
                         $(EQUIV_TOOL) --version 2>/dev/null)

# The same versions under the step's name, for records kept outside tools/.
# Each is the version command's words without the tool's own name, joined
# by commas, and is empty when the command fails.
# $(call tool_release,KEY,NAME,COMMAND)
tool_release = $(1)=$(subst $(space),$(comma),$(strip $(filter-out $(2),$(shell $(3) 2>/dev/null))))

TOOL_RELEASES = $(call tool_release,synthesis,$(SYNTH_TOOL),$(SYNTH_TOOL) --version) \
                $(call tool_release,layout,$(PNR_TOOL),$(PNR_TOOL) -version) \
                $(call tool_release,equivalence,$(EQUIV_TOOL),$(EQUIV_TOOL) --version) \
                $(call tool_release,simulator,$(firstword $(SIM_TOOL)),$(firstword $(SIM_TOOL)) --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Scan flops stay out of synthesis, since the flow swaps them in after the
# floorplan. The always-on gate without a test enable stays out too.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# $(call synthesize,TOP,RTL,SDC,LIBS,BLACKBOXES,DIR)
define synthesize
	rm -rf $(6)/1_synth_stages && mkdir -p $(6)/1_synth_stages $(6)/reports $(6)/logs
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_NETLIST=$(6)/1_synth.v SYNTH_REPORTS=$(6)/reports \
	SYNTH_STAGES=$(6)/1_synth_stages SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	$(SYNTH_TOOL) tools/synth.tcl > $(6)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(6)/logs/1_synth.log; exit 1; }
	grep -h "FLOW-040" $(6)/logs/1_synth.log
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The flow reads the global route's overflow through this file, and the
# power recovery repairs hold through the other.
export PNR_CHECKS      := tools/route_checks.tcl
export PNR_HOLD_REPAIR := tools/hold_repair.tcl

# $(call place_route,SCRIPT,DIR,LOG,SETTINGS,THREADS), settings as NAME=VALUE
# words, and threads PNR_THREADS unless given
define place_route
	mkdir -p $(2)/logs $(2)/reports
	$(4) $(PNR_TOOL) -exit -no_init -no_splash -threads $(or $(5),$(PNR_THREADS)) $(1) \
	  > $(2)/logs/$(3).log 2>&1 || { tail -30 $(2)/logs/$(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through a
# link, so it runs in the real folder with its inputs one folder below.
# Scan is held off, and the scan outputs leave both designs.
#
# $(call prove,TOP,RTL,LIBS,NETLIST,STAGES,DIR,CLOCKS,REMOVED_PORTS)
define prove
	rm -rf $(6) && mkdir -p $(6)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(8)) \
	  --findings $(6)/in/findings.txt -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 \
	  || { tail -20 $(6)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(4) $(6)/in/net.v $(8)
	cp -r $(5) $(6)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	} > $(6)/job.yaml
	cd "$$(realpath $(6))" && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -15 equiv.log; exit $$status
endef

# Equivalence with an earlier release, whose RTL is the golden, and the
# present netlist the candidate. Registers are free and may be moved,
# because an addition may now sit on the other side of a register. The top
# module is written first, because only the first module loses the scan
# outputs. The golden's sources stay in DIR beside the job.
#
# $(call prove_release,TOP,GOLDEN_RTL,LIBS,NETLIST,STAGES,DIR,CLOCKS,REMOVED_PORTS)
define prove_release
	rm -rf $(6)/in $(6)/eqcheck.work.* $(6)/job.yaml $(6)/equiv.log $(6)/report.json
	mkdir -p $(6)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(8)) \
	  --findings $(6)/in/findings.txt -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 \
	  || { tail -20 $(6)/ref.log; exit 1; }
	awk '/^module $(1)[ (]/ {top = 1} {print > (top ? "$(6)/in/top.v" : "$(6)/in/rest.v")} \
	  /^endmodule/ {top = 0}' $(4)
	cat $(6)/in/top.v $(6)/in/rest.v > $(6)/in/ordered.v
	python3 tools/strip_ports.py $(6)/in/ordered.v $(6)/in/net.v $(8)
	rm $(6)/in/top.v $(6)/in/rest.v $(6)/in/ordered.v
	cp -r $(5) $(6)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]"; \
	  echo "mode: settled"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	} > $(6)/job.yaml
	cd "$$(realpath $(6))" && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -v "search is at work" equiv.log | tail -15; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
-include tools/sim.mk
