# ============================================================================
# Makefile  --  Drohobych-BBRX build, flow and sign-off
# ============================================================================
SHELL        := /bin/bash
PYTHON       ?= python3
THREADS      ?= 4
BUILD        := build
OUT          ?= $(BUILD)/bbrx_core
CHIP         ?= $(BUILD)/bbrx_chip
OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)

# A stage's result depends on its thread count. PLACE_THREADS, CTS_THREADS,
# ROUTE_THREADS and ECO_THREADS pin a stage; left empty, it takes THREADS.
STAGE_OPENROAD = openroad -no_init -no_splash -exit -threads $(or $($(1)_THREADS),$(THREADS))

export THREADS

.PHONY: all model synth scan floorplan place placement-seed trial-route check-floorplan check-floorplan-selftest \
        cts groute route finish gds views clock-report clock-report-selftest \
        cells-by-unit eco eco-hold eco-clock eco-clock-hold chip-floorplan chip-pdn chip-route chip chip-picture check-chip check-chip-selftest early test test-function test-flow signoff clean

all: place

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/rx_check.py
	$(PYTHON) model/rx_chain.py

# ----------------------------------------------------------------------------
# Core partition: synthesis
# ----------------------------------------------------------------------------
CORE_RTL := $(shell $(PYTHON) scripts/design_files.py designs/bbrx_core.json 2>/dev/null)

$(OUT)/files.f: designs/bbrx_core.json scripts/design_files.py
	@mkdir -p $(OUT)
	$(PYTHON) scripts/design_files.py designs/bbrx_core.json > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(OUT)/synth.v: $(OUT)/files.f $(CORE_RTL) flow/bbrx_core/synth.tcl flow/common/kit.tcl
	TOP=bbrx_core OUT_DIR=$(OUT) TMPDIR=/tmp yosys -q -l $(OUT)/synth.log -c flow/bbrx_core/synth.tcl

synth: $(OUT)/synth.v

# once per RTL change: a hierarchical run that only counts cells by unit
UNIT_OUT := $(BUILD)/bbrx_core_units

cells-by-unit: $(OUT)/files.f
	@mkdir -p $(UNIT_OUT)
	cp $(OUT)/files.f $(UNIT_OUT)/files.f
	BY_UNIT=1 TOP=bbrx_core OUT_DIR=$(UNIT_OUT) TMPDIR=/tmp yosys -q -l $(UNIT_OUT)/synth.log -c flow/bbrx_core/synth.tcl
	$(PYTHON) scripts/cells_by_unit.py $(UNIT_OUT)/synth_hier_stat.txt > runs/cells_by_unit.txt
	cat runs/cells_by_unit.txt

# ----------------------------------------------------------------------------
# Core partition: floorplan, scan and placement
# ----------------------------------------------------------------------------
# stop on a constraint that matches nothing
STA_UNMATCHED := grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches no|no .* matched)"

FLOORPLAN_TCL := flow/bbrx_core/floorplan.tcl flow/bbrx_core/pins.tcl flow/bbrx_core/pdn.tcl \
                 flow/bbrx_core/setup.tcl flow/common/util.tcl flow/common/tracks.tcl \
                 flow/common/kit.tcl flow/common/padring.tcl
PLACE_TCL     := flow/bbrx_core/placement_seed.txt.gz flow/bbrx_core/place.tcl flow/bbrx_core/regions.tcl flow/bbrx_core/scan_stitch.tcl flow/bbrx_core/setup.tcl \
                 flow/common/checks.tcl flow/common/reports.tcl flow/common/repair.tcl scripts/layout_png.py

$(OUT)/floorplan.odb: $(OUT)/synth.v $(FLOORPLAN_TCL)
	OUT_DIR=$(OUT) $(call STAGE_OPENROAD,PLACE) -log $(OUT)/floorplan.log flow/bbrx_core/floorplan.tcl
	@grep "^outline:" $(OUT)/floorplan.log

floorplan: $(OUT)/floorplan.odb

$(OUT)/placed.odb: $(OUT)/floorplan.odb $(PLACE_TCL) constraints/bbrx_core.func.sdc
	OUT_DIR=$(OUT) $(call STAGE_OPENROAD,PLACE) -log $(OUT)/place.log flow/bbrx_core/place.tcl
	@if $(STA_UNMATCHED) $(OUT)/place.log; then echo "PLACE FAIL: a constraint matches nothing"; exit 1; fi
	DEF=$(OUT)/placed.def PNG=$(OUT)/placed.png klayout -zz -r scripts/layout_png.py

place: $(OUT)/placed.odb

# The committed seed is made from the placed DEF of the release RTL
# (commit ce09a34, make place with PLACE_THREADS=7); REFERENCE_DEF names it.
REFERENCE_DEF ?= $(OUT)/placed.def
placement-seed:
	$(PYTHON) scripts/placement_seed.py $(REFERENCE_DEF) flow/bbrx_core/placement_seed.txt.gz \
	  "the placed DEF of the release RTL (commit ce09a34, make place with PLACE_THREADS=7)"

# chains are stitched inside placement; this shows them
scan: $(OUT)/placed.odb
	@grep "^chain" $(OUT)/scan_chains.txt
	@grep -c "lockup" $(OUT)/scan_chains.txt | xargs echo "lockup latches:"

# ten rounds of global route without repair, to compare placements
trial-route: $(OUT)/placed.odb
	OUT_DIR=$(OUT) $(OPENROAD) -log $(OUT)/trial_route.log flow/bbrx_core/trial_route.tcl

check-floorplan: $(OUT)/placed.odb
	ODB=$(OUT)/placed.odb $(OPENROAD) -log $(OUT)/check_floorplan.log scripts/check_floorplan.tcl

# the check must reject a spoiled copy of the placed core
check-floorplan-selftest: $(OUT)/placed.odb
	ODB=$(OUT)/placed.odb OUT=$(OUT)/spoiled.odb $(OPENROAD) scripts/spoil_floorplan.tcl > /dev/null
	@if BANK_PIN_REGISTERS=1 ODB=$(OUT)/spoiled.odb $(OPENROAD) -log $(OUT)/check_spoiled.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "SELFTEST FAIL: the floorplan check passed a spoiled database"; exit 1; fi
	@grep -q "orientation R90" $(OUT)/check_spoiled.log && grep -q "pin fe_clk on the south edge" $(OUT)/check_spoiled.log \
	  && grep -q "scan chain 1 does not reach" $(OUT)/check_spoiled.log \
	  && grep -q "pin scan_en faces macro" $(OUT)/check_spoiled.log \
	  && grep -q "bank register .* um from its macro pins" $(OUT)/check_spoiled.log
	@echo "SELFTEST PASS: the floorplan check rejected the spoiled database"

# ----------------------------------------------------------------------------
# Core partition: clock tree, routing, finish and views
# ----------------------------------------------------------------------------
STAGE_TCL  := flow/bbrx_core/setup.tcl flow/common/kit.tcl flow/common/util.tcl flow/common/clock_split.tcl flow/common/clock_balance.tcl flow/common/clock_gate_split.tcl flow/common/repair.tcl \
              flow/common/checks.tcl flow/common/reports.tcl
CLOCK_REPORT = $(OPENROAD) -log $(OUT)/$(1)_clock.log scripts/clock_tree_report.tcl
# Limits of the finished core's clock report (doc/constraints.rst 2.1): the
# register spread of clk held to 1.50 ns, the figure listed for its missed
# 0.40 ns target, fe_clk and spi_sck to their targets, and each macro clock
# pin 0 ns to 0.8 ns ahead of its request and read registers
CLOCK_LIMITS = MAX_SKEW_NS="clk 1.50 fe_clk 0.25 spi_sck 0.10" MIN_LEAD_NS=0.0 MAX_LEAD_NS=0.8

$(OUT)/cts.odb: $(OUT)/placed.odb flow/bbrx_core/cts.tcl $(STAGE_TCL) constraints/bbrx_core.func.sdc
	OUT_DIR=$(OUT) $(call STAGE_OPENROAD,CTS) -log $(OUT)/cts.log flow/bbrx_core/cts.tcl
	ODB=$@ REPORT=$(OUT)/cts_clock.rpt $(call CLOCK_REPORT,cts)

cts: $(OUT)/cts.odb

$(OUT)/groute.odb: $(OUT)/cts.odb flow/bbrx_core/groute.tcl $(STAGE_TCL) scripts/congestion_png.py
	OUT_DIR=$(OUT) $(call STAGE_OPENROAD,CTS) -log $(OUT)/groute.log flow/bbrx_core/groute.tcl

groute: $(OUT)/groute.odb

$(OUT)/route.odb: $(OUT)/groute.odb flow/bbrx_core/droute.tcl flow/bbrx_core/setup.tcl
	OUT_DIR=$(OUT) $(call STAGE_OPENROAD,ROUTE) -log $(OUT)/droute.log flow/bbrx_core/droute.tcl

route: $(OUT)/route.odb

$(OUT)/eco.odb: $(OUT)/route.odb flow/bbrx_core/eco.tcl flow/bbrx_core/extract.tcl flow/bbrx_core/setup.tcl
	ODB=$< SPEF=$(OUT)/route $(call STAGE_OPENROAD,ECO) -log $(OUT)/extract.log flow/bbrx_core/extract.tcl
	OUT_DIR=$(OUT) $(call STAGE_OPENROAD,ECO) -log $(OUT)/eco.log flow/bbrx_core/eco.tcl

eco: $(OUT)/eco.odb

# The hold pass reads the ECO's database with its own extraction and repairs
# only hold (eco.tcl)
$(OUT)/eco_hold.odb: $(OUT)/eco.odb flow/bbrx_core/eco.tcl flow/bbrx_core/extract.tcl flow/bbrx_core/setup.tcl
	ODB=$< SPEF=$(OUT)/eco $(call STAGE_OPENROAD,ECO) -log $(OUT)/extract_eco.log flow/bbrx_core/extract.tcl
	ECO_PASS=hold OUT_DIR=$(OUT) $(call STAGE_OPENROAD,ECO) -log $(OUT)/eco_hold.log flow/bbrx_core/eco.tcl

eco-hold: $(OUT)/eco_hold.odb

# The clock pass reads the hold pass's database with its own extraction,
# builds again the gated clock subtrees that cross a bank pair, and takes
# the hold pass's steps (eco.tcl)
$(OUT)/eco_clock.odb: $(OUT)/eco_hold.odb flow/bbrx_core/eco.tcl flow/bbrx_core/extract.tcl flow/bbrx_core/setup.tcl \
                      flow/common/clock_sides.tcl flow/common/clock_gate_split.tcl
	ODB=$< SPEF=$(OUT)/eco_hold $(call STAGE_OPENROAD,ECO) -log $(OUT)/extract_eco_hold.log flow/bbrx_core/extract.tcl
	ECO_PASS=clock OUT_DIR=$(OUT) $(call STAGE_OPENROAD,ECO) -log $(OUT)/eco_clock.log flow/bbrx_core/eco.tcl

eco-clock: $(OUT)/eco_clock.odb

# The last hold pass reads the clock pass's database with its own
# extraction and judges hold at both corners (eco.tcl)
$(OUT)/eco_clock_hold.odb: $(OUT)/eco_clock.odb flow/bbrx_core/eco.tcl flow/bbrx_core/extract.tcl flow/bbrx_core/setup.tcl
	ODB=$< SPEF=$(OUT)/eco_clock $(call STAGE_OPENROAD,ECO) -log $(OUT)/extract_eco_clock.log flow/bbrx_core/extract.tcl
	ECO_PASS=clock_hold OUT_DIR=$(OUT) $(call STAGE_OPENROAD,ECO) -log $(OUT)/eco_clock_hold.log flow/bbrx_core/eco.tcl

eco-clock-hold: $(OUT)/eco_clock_hold.odb

# FINISH_FROM=eco_clock_hold finishes the last hold pass after the ECO's
# clock pass (the layout of record), FINISH_FROM=eco_clock the clock pass,
# FINISH_FROM=eco_hold the first hold pass, FINISH_FROM=eco its first
# pass; the default finishes the detailed route
FINISH_FROM ?= route

$(OUT)/final.odb: $(OUT)/$(FINISH_FROM).odb flow/bbrx_core/finish.tcl $(STAGE_TCL)
	FINISH_FROM=$(FINISH_FROM) OUT_DIR=$(OUT) $(OPENROAD) -log $(OUT)/finish.log flow/bbrx_core/finish.tcl
	ODB=$@ SPEF=$(OUT)/final_slow.spef REPORT=$(OUT)/final_clock.rpt $(CLOCK_LIMITS) $(call CLOCK_REPORT,final)

finish: $(OUT)/final.odb

$(OUT)/final.gds: $(OUT)/final.odb scripts/stream_gds.py
	DEF=$(OUT)/final.def GDS=$@ klayout -zz -r scripts/stream_gds.py
	DEF=$(OUT)/final.def PNG=$(OUT)/final.png klayout -zz -r scripts/layout_png.py

gds: $(OUT)/final.gds

# one openroad session per corner, so each model keeps its own clock-to-output
$(OUT)/views/bbrx_core.lef: $(OUT)/final.odb flow/bbrx_core/views.tcl $(STAGE_TCL)
	for corner in slow typ fast; do \
	  OUT_DIR=$(OUT) CORNER=$$corner $(OPENROAD) -log $(OUT)/views_$$corner.log flow/bbrx_core/views.tcl || exit 1; \
	done

views: $(OUT)/views/bbrx_core.lef $(OUT)/final.gds

clock-report: $(OUT)/final.odb
	ODB=$(OUT)/final.odb SPEF=$(OUT)/final_slow.spef REPORT=$(OUT)/final_clock.rpt $(CLOCK_LIMITS) $(call CLOCK_REPORT,final)

# the clock report must reject the placed database, which has no tree
clock-report-selftest: $(OUT)/placed.odb
	@if ODB=$(OUT)/placed.odb $(call CLOCK_REPORT,placed) > /dev/null; then \
	  echo "SELFTEST FAIL: the clock report passed a database without a tree"; exit 1; fi
	@grep -q "no tree built" $(OUT)/placed_clock.log
	@echo "SELFTEST PASS: the clock report rejected the placed database"

# ----------------------------------------------------------------------------
# Chip top: netlist and pad ring around the core block
# ----------------------------------------------------------------------------
CHIP_RTL := $(shell $(PYTHON) scripts/design_files.py design.json 2>/dev/null)

$(CHIP)/bbrx_core_stub.sv: rtl/bbrx_core.sv scripts/core_stub.py
	@mkdir -p $(CHIP)
	$(PYTHON) scripts/core_stub.py rtl/bbrx_core.sv > $@

$(CHIP)/synth.v: $(CHIP)/bbrx_core_stub.sv rtl/bbrx_chip.sv flow/bbrx_chip/synth.tcl flow/common/kit.tcl
	OUT_DIR=$(CHIP) TMPDIR=/tmp yosys -q -l $(CHIP)/synth.log -c flow/bbrx_chip/synth.tcl

# the core's abstract from its placed database stands in until it is routed
$(OUT)/bbrx_core.lef: $(OUT)/placed.odb flow/bbrx_core/abstract.tcl
	OUT_DIR=$(OUT) $(OPENROAD) -log $(OUT)/abstract.log flow/bbrx_core/abstract.tcl

# The routed core's LEF view replaces the placed abstract once it exists.
# The chip reads a run-time copy with a gate area on each input, so that
# antenna checks at the chip see the nets into the block.
CORE_ABSTRACT := $(or $(wildcard $(OUT)/views/bbrx_core.lef),$(OUT)/bbrx_core.lef)
CHIP_CORE_LEF := $(CHIP)/bbrx_core.lef
CHIP_STAGE     = CORE_LEF=$(CHIP_CORE_LEF) OUT_DIR=$(CHIP) $(OPENROAD) -log $(CHIP)/$(1).log flow/bbrx_chip/$(1).tcl
KIT_KLAYOUT   := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz
SEALRING      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

$(CHIP_CORE_LEF): $(CORE_ABSTRACT) scripts/lef_gate_area.py
	@mkdir -p $(CHIP)
	$(PYTHON) scripts/lef_gate_area.py $< > $@

$(CHIP)/floorplan.odb: $(CHIP)/synth.v $(CHIP_CORE_LEF) flow/bbrx_chip/floorplan.tcl flow/bbrx_chip/setup.tcl \
                       flow/common/padring.tcl flow/common/tracks.tcl
	$(call CHIP_STAGE,floorplan)
	DEF=$(CHIP)/floorplan.def PNG=$(CHIP)/floorplan.png LEF_EXTRA=$(CHIP_CORE_LEF) klayout -zz -r scripts/layout_png.py

$(CHIP)/pdn.odb: $(CHIP)/floorplan.odb flow/bbrx_chip/pdn.tcl
	$(call CHIP_STAGE,pdn)

$(CHIP)/route.odb: $(CHIP)/pdn.odb flow/bbrx_chip/route.tcl
	$(call CHIP_STAGE,route)

$(CHIP)/final.odb: $(CHIP)/route.odb flow/bbrx_chip/finish.tcl
	$(call CHIP_STAGE,finish)

# The kit's seal ring script takes the die's height as its width.
$(CHIP)/sealring.gds: $(CHIP)/final.odb
	read width height < $(CHIP)/die_um.txt && \
	  $(KIT_KLAYOUT) -r $(SEALRING) -rd width=$$height -rd height=$$width -rd output=$@

# The core's routed GDS is merged once it exists; until then the block is
# drawn from its abstract.
$(CHIP)/final.gds: $(CHIP)/final.odb $(CHIP)/sealring.gds scripts/chip_gds.py scripts/chip_fill.py $(wildcard $(OUT)/final.gds)
	DEF=$(CHIP)/final.def SEAL=$(CHIP)/sealring.gds CORE_LEF=$(CHIP_CORE_LEF) CORE_GDS=$(OUT)/final.gds \
	  GDS=$(CHIP)/merged.gds klayout -zz -r scripts/chip_gds.py
	GDS_IN=$(CHIP)/merged.gds GDS=$@ klayout -zz -r scripts/chip_fill.py
	DEF=$(CHIP)/final.def PNG=$(CHIP)/final.png LEF_EXTRA=$(CHIP_CORE_LEF) HIDE="^(Metal1|Via|TopVia)" \
	  klayout -zz -r scripts/layout_png.py

chip-floorplan: $(CHIP)/floorplan.odb
chip-pdn: $(CHIP)/pdn.odb
chip-route: $(CHIP)/route.odb
chip: $(CHIP)/final.gds

# SRAM banks and core units over the die
# The inputs are left out of the prerequisites to avoid rebuilding a finished run.
chip-picture:
	CHIP_DEF=$(CHIP)/final.def CORE_DEF=$(OUT)/final.def PNG=$(CHIP)/chip_units.png \
	  klayout -zz -r scripts/chip_units_png.py

check-chip: $(CHIP)/final.odb
	ODB=$(CHIP)/final.odb $(OPENROAD) -log $(CHIP)/check_chip.log scripts/check_chip.tcl

# the check must reject a spoiled copy of the routed chip
check-chip-selftest: $(CHIP)/final.odb
	ODB=$(CHIP)/final.odb OUT=$(CHIP)/spoiled.odb $(OPENROAD) scripts/spoil_chip.tcl > /dev/null
	@if ODB=$(CHIP)/spoiled.odb $(OPENROAD) -log $(CHIP)/check_spoiled.log scripts/check_chip.tcl > /dev/null; then \
	  echo "SELFTEST FAIL: the chip check passed a spoiled database"; exit 1; fi
	@for text in "north pads out of order" "supply pad iovdd_0 abuts" "u_pad_irq has no bond pad" \
	    "input clk has no antenna diode" "spoiled_wire has a wire on TopMetal1"; do \
	  grep -q "$$text" $(CHIP)/check_spoiled.log || { echo "SELFTEST FAIL: missed '$$text'"; exit 1; }; done
	@echo "SELFTEST PASS: the chip check rejected the spoiled database"

early: $(OUT)/placed.odb $(CHIP)/synth.v
	signoff run signoff/bbrx_core.toml --early $(OUT)/placed.odb
	signoff run signoff/bbrx_chip.toml --early $(CHIP)/synth.v

# ----------------------------------------------------------------------------
# Own checks: scan, reset, per-bank slack, flat timing, electromigration
# ----------------------------------------------------------------------------
.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest bank-slack bank-slack-estimate \
        bank-slack-selftest flat-timing flat-timing-selftest em-check em-check-selftest em-check-chip \
        em-check-chip-selftest own-checks \
        synth-match synth-match-selftest

STA          := sta -no_init -no_splash -exit
OWN_SCAN     := $(BUILD)/own_scan
OWN_RESET    := $(BUILD)/own_reset
OWN_BANK     := $(BUILD)/own_bank
OWN_FLAT     := $(BUILD)/own_flat
OWN_EM       := $(BUILD)/own_em
TECH_LEF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
# pattern rules beyond the reset synchronizers, as FLOPS=VALUE at the Q pin:
# the SPI block flag loads clear (stored inverted), interface section 8
SCAN_RULES   ?= u_spi_regs.blocked*=1
EM_ODB       ?= $(OUT)/final.odb
EM_CURRENTS  ?= $(BUILD)/signoff/bbrx_core/ir
EM_NETS      ?= VDD VSS
OWN_EM_CHIP  := $(BUILD)/own_em_chip
EM_CHIP_ODB  ?= $(CHIP)/final.odb
EM_CHIP_RUN  ?= $(BUILD)/signoff/bbrx_chip

$(OWN_SCAN)/placed.v: $(OUT)/placed.odb scripts/write_netlist.tcl
	@mkdir -p $(OWN_SCAN)
	ODB=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > /dev/null

# the routed netlist by default; SIM_NETLIST=$(OWN_SCAN)/placed.v runs them after placement
SIM_NETLIST ?= $(OUT)/final.v

scan-sim: $(SIM_NETLIST)
	$(PYTHON) scripts/scan_sim.py --netlist $< --chains $(OUT)/scan_chains.txt --out $(OWN_SCAN)/sim \
	  --threads $(THREADS) $(foreach rule,$(SCAN_RULES),--load '$(rule)')

# chain 2 one flop short must fail at its marker
scan-sim-selftest: $(OWN_SCAN)/placed.v
	@mkdir -p $(OWN_SCAN)/spoiled
	$(PYTHON) scripts/spoil_netlist.py $< $(OWN_SCAN)/spoiled/placed.v --skip-chain 2 --chains $(OUT)/scan_chains.txt
	@if $(PYTHON) scripts/scan_sim.py --netlist $(OWN_SCAN)/spoiled/placed.v --chains $(OUT)/scan_chains.txt \
	    --out $(OWN_SCAN)/spoiled --threads $(THREADS) > $(OWN_SCAN)/spoiled.log; then \
	  echo "SELFTEST FAIL: the scan simulation passed a broken chain"; exit 1; fi
	@grep -q "SCAN FAIL chain 2 marker after" $(OWN_SCAN)/spoiled.log
	@echo "SELFTEST PASS: the scan simulation rejected the broken chain"

reset-sim: $(SIM_NETLIST)
	$(PYTHON) scripts/reset_sim.py --core $< --out $(OWN_RESET)/sim

# spi_miso's register without its reset must fail while selected
reset-sim-selftest: $(OWN_SCAN)/placed.v
	@mkdir -p $(OWN_RESET)/spoiled
	$(PYTHON) scripts/spoil_netlist.py $< $(OWN_RESET)/spoiled/placed.v --no-reset 'spi_miso$$_DFF_NN0_'
	@if $(PYTHON) scripts/reset_sim.py --core $(OWN_RESET)/spoiled/placed.v --out $(OWN_RESET)/spoiled \
	    > $(OWN_RESET)/spoiled.log; then \
	  echo "SELFTEST FAIL: the reset simulation passed a register without reset"; exit 1; fi
	@grep -q "RESET FAIL spi_miso is x" $(OWN_RESET)/spoiled.log
	@echo "SELFTEST PASS: the reset simulation rejected the register without reset"

# The chip's own extraction, made as the core's (nominal, slow and fast),
# for the checks that time both levels flat.
$(CHIP)/final.spef $(CHIP)/final_slow.spef $(CHIP)/final_fast.spef &: $(CHIP)/final.odb flow/bbrx_core/extract.tcl
	ODB=$< SPEF=$(CHIP)/final $(OPENROAD) -log $(CHIP)/extract.log flow/bbrx_core/extract.tcl

BANK_MODES ?= func scan
BANK_RUN   ?= $(OUT) and $(CHIP)
BANK_TABLE ?= runs/bank_slack.csv

# The chip timed flat: setup at slow and hold at fast, one session for each
# mode and corner. The table is written even when a bank misses.
bank-slack: $(OUT)/final.v $(CHIP)/final.odb $(CHIP)/final_slow.spef
	@mkdir -p $(OWN_BANK)
	@failed=0; \
	for mode in $(BANK_MODES); do for corner in slow fast; do \
	  part=$(OWN_BANK)/$${mode}_$$corner; rm -rf $$part; \
	  FLAT=1 MODE=$$mode CORNER=$$corner CORE_DIR=$(OUT) CHIP_DIR=$(CHIP) OUT=$$part \
	    $(STA) scripts/bank_slack.tcl > $$part.log || failed=1; \
	  grep -E "^BANK SLACK (PASS|FAIL \()" $$part.log || failed=1; \
	  test -s $$part/bank_slack.csv || { echo "BANK SLACK FAIL no table from $$part.log"; failed=1; }; \
	done; done; \
	{ echo "# Worst slack (ns) per bank, chip and core timed flat with their own extractions"; \
	  echo "# Written by make bank-slack (scripts/bank_slack.tcl) from $(BANK_RUN)"; \
	  echo "mode,corner,check,bank,edge_0_1,edge_1_2,request,edge_2_3,edge_3_4,return"; \
	  for mode in $(BANK_MODES); do cat $(OWN_BANK)/$${mode}_slow/bank_slack.csv $(OWN_BANK)/$${mode}_fast/bank_slack.csv; done; \
	} > $(BANK_TABLE) 2> /dev/null; \
	echo "table: $(BANK_TABLE)"; exit $$failed

$(OWN_BANK)/placed.spef: $(OUT)/placed.odb scripts/estimate_spef.tcl
	@mkdir -p $(OWN_BANK)
	ODB=$< SPEF=$@ $(OPENROAD) scripts/estimate_spef.tcl > /dev/null

bank-slack-estimate: $(OWN_SCAN)/placed.v $(OWN_BANK)/placed.spef
	NETLIST=$< SPEF=$(OWN_BANK)/placed.spef PLACED=1 OUT=$(OWN_BANK)/placed $(STA) scripts/bank_slack.tcl

# a 0.5 ns clock must give negative slack, and bank 3 must miss its renamed hit registers
bank-slack-selftest: $(OWN_SCAN)/placed.v
	@mkdir -p $(OWN_BANK)/spoiled
	sed 's/-period  7.50/-period  0.50/' constraints/bbrx_core.func.sdc > $(OWN_BANK)/spoiled/fast.sdc
	sed 's/g_bank\[3\]\.hit_q/g_bank[3].spoiled_q/' $< > $(OWN_BANK)/spoiled/placed.v
	@if NETLIST=$< SDC=$(OWN_BANK)/spoiled/fast.sdc PLACED=1 OUT=$(OWN_BANK)/spoiled $(STA) scripts/bank_slack.tcl \
	    > $(OWN_BANK)/spoiled_fast.log; then \
	  echo "SELFTEST FAIL: the slack table passed a 0.5 ns clock"; exit 1; fi
	@grep -q "BANK SLACK FAIL bank 0: edges 0-1 slack -" $(OWN_BANK)/spoiled_fast.log
	@if NETLIST=$(OWN_BANK)/spoiled/placed.v PLACED=1 OUT=$(OWN_BANK)/spoiled $(STA) scripts/bank_slack.tcl \
	    > $(OWN_BANK)/spoiled_names.log; then \
	  echo "SELFTEST FAIL: the slack table passed a bank with renamed hit registers"; exit 1; fi
	@grep -q "BANK SLACK FAIL bank 3: 1 hub registers, the other banks" $(OWN_BANK)/spoiled_names.log
	@if FLAT=1 CORE_DIR=$(OUT) CHIP_DIR=$(CHIP) CHIP_SPEF=$(OWN_BANK)/spoiled/none.spef OUT=$(OWN_BANK)/spoiled \
	    $(STA) scripts/bank_slack.tcl > $(OWN_BANK)/spoiled_flat.log; then \
	  echo "SELFTEST FAIL: the flat slack table passed without the chip SPEF"; exit 1; fi
	@grep -q "BANK SLACK FAIL missing input" $(OWN_BANK)/spoiled_flat.log
	@echo "SELFTEST PASS: the slack table rejected the three spoiled inputs"

FLAT_MODES   ?= func scan
FLAT_CORNERS ?= slow typ fast

# both levels' final netlists and own extractions, one session for each
# mode and corner; every session runs before the verdict
flat-timing: $(OUT)/final.v $(CHIP)/final.odb $(CHIP)/final_slow.spef
	@mkdir -p $(OWN_FLAT)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(OWN_FLAT)/$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner CORE_DIR=$(OUT) CHIP_DIR=$(CHIP) $(STA) scripts/flat_timing.tcl > $$log || failed=1; \
	  grep -E "without parasitics|WNS|^FLAT TIMING (PASS|FAIL \()" $$log || failed=1; \
	done; done; exit $$failed

# the placed core in the synthesized chip misses setup, and a missing SPEF stops the run
flat-timing-selftest: $(OWN_SCAN)/placed.v $(CHIP)/synth.v $(OWN_BANK)/placed.spef
	@mkdir -p $(OWN_FLAT)
	@if CORNER=slow PLACED=1 CORE_NETLIST=$(OWN_SCAN)/placed.v CORE_SPEF=$(OWN_BANK)/placed.spef \
	    CHIP_NETLIST=$(CHIP)/synth.v CHIP_SPEF= $(STA) scripts/flat_timing.tcl > $(OWN_FLAT)/placed.log; then \
	  echo "SELFTEST FAIL: flat timing passed the placed core"; exit 1; fi
	@grep -q "FLAT TIMING FAIL setup slack -" $(OWN_FLAT)/placed.log
	@if CORNER=slow CORE_NETLIST=$(OWN_SCAN)/placed.v CORE_SPEF=$(OWN_BANK)/placed.spef \
	    CHIP_NETLIST=$(CHIP)/synth.v CHIP_SPEF=$(OWN_FLAT)/none.spef $(STA) scripts/flat_timing.tcl \
	    > $(OWN_FLAT)/missing.log; then \
	  echo "SELFTEST FAIL: flat timing passed without the chip SPEF"; exit 1; fi
	@grep -q "FLAT TIMING FAIL missing input" $(OWN_FLAT)/missing.log
	@echo "SELFTEST PASS: flat timing rejected the placed core and the missing SPEF"

em-check:
	@mkdir -p $(OWN_EM)
	ODB=$(EM_ODB) SHAPES=$(OWN_EM)/shapes.csv NETS="$(EM_NETS)" $(OPENROAD) scripts/em_shapes.tcl > /dev/null
	$(PYTHON) scripts/em_check.py --lef $(TECH_LEF) --shapes $(OWN_EM)/shapes.csv --currents $(EM_CURRENTS) --nets $(EM_NETS)

# currents a thousand times the sign-off run's, and a broken line, must both fail
em-check-selftest:
	@mkdir -p $(OWN_EM)/scaled $(OWN_EM)/broken
	ODB=$(EM_ODB) SHAPES=$(OWN_EM)/shapes.csv NETS="$(EM_NETS)" $(OPENROAD) scripts/em_shapes.tcl > /dev/null
	for net in $(EM_NETS); do \
	  awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 1000 } { print }' $(EM_CURRENTS)/$$net.current.csv > $(OWN_EM)/scaled/$$net.current.csv; \
	  { cat $(EM_CURRENTS)/$$net.current.csv; echo "Metal1,1.0,2.0"; } > $(OWN_EM)/broken/$$net.current.csv; \
	done
	@if $(PYTHON) scripts/em_check.py --lef $(TECH_LEF) --shapes $(OWN_EM)/shapes.csv --currents $(OWN_EM)/scaled \
	    --nets $(EM_NETS) > $(OWN_EM)/scaled.log; then \
	  echo "SELFTEST FAIL: the EM check passed a thousand times the current"; exit 1; fi
	@grep -q "times the limit" $(OWN_EM)/scaled.log
	@if $(PYTHON) scripts/em_check.py --lef $(TECH_LEF) --shapes $(OWN_EM)/shapes.csv --currents $(OWN_EM)/broken \
	    --nets $(EM_NETS) > $(OWN_EM)/broken.log; then \
	  echo "SELFTEST FAIL: the EM check passed a broken current file"; exit 1; fi
	@grep -q "not understood" $(OWN_EM)/broken.log
	@echo "SELFTEST PASS: the EM check rejected the scaled and the broken currents"

# The EM checks read a finished layout and never start its build. The chip's
# currents come from the chip sign-off's IR run, which must have solved this
# database.
EM_CHIP_CHECK = $(PYTHON) scripts/em_check.py --lef $(TECH_LEF) --nets $(EM_NETS) --odb $(EM_CHIP_ODB)

em-check-chip:
	@mkdir -p $(OWN_EM_CHIP)
	ODB=$(EM_CHIP_ODB) SHAPES=$(OWN_EM_CHIP)/shapes.csv NETS="$(EM_NETS)" $(OPENROAD) scripts/em_shapes.tcl > /dev/null
	$(EM_CHIP_CHECK) --shapes $(OWN_EM_CHIP)/shapes.csv --currents $(EM_CHIP_RUN)/ir --report $(EM_CHIP_RUN)/report.json

# one ampere on the first segment, the VDD shapes on TopMetal2 taken away, and
# a run report without this database must each fail
em-check-chip-selftest:
	@mkdir -p $(OWN_EM_CHIP)/scaled
	ODB=$(EM_CHIP_ODB) SHAPES=$(OWN_EM_CHIP)/shapes.csv NETS="$(EM_NETS)" $(OPENROAD) scripts/em_shapes.tcl > /dev/null
	for net in $(EM_NETS); do \
	  awk -F, -v OFS=, 'NR == 2 { $$7 = 1.0 } { print }' $(EM_CHIP_RUN)/ir/$$net.current.csv > $(OWN_EM_CHIP)/scaled/$$net.current.csv; \
	done
	awk -F, '!($$1 == "wire" && $$2 == "VDD" && $$3 == "TopMetal2")' $(OWN_EM_CHIP)/shapes.csv > $(OWN_EM_CHIP)/cut.csv
	sed -E 's/"[0-9a-f]{64}"/"0"/g' $(EM_CHIP_RUN)/report.json > $(OWN_EM_CHIP)/other_report.json
	@if $(EM_CHIP_CHECK) --shapes $(OWN_EM_CHIP)/shapes.csv --currents $(OWN_EM_CHIP)/scaled \
	    --report $(EM_CHIP_RUN)/report.json > $(OWN_EM_CHIP)/scaled.log; then \
	  echo "SELFTEST FAIL: the chip EM check passed one ampere on a Metal1 segment"; exit 1; fi
	@grep -q "times the limit" $(OWN_EM_CHIP)/scaled.log
	@if $(EM_CHIP_CHECK) --shapes $(OWN_EM_CHIP)/cut.csv --currents $(EM_CHIP_RUN)/ir --report $(EM_CHIP_RUN)/report.json \
	    > $(OWN_EM_CHIP)/cut.log; then \
	  echo "SELFTEST FAIL: the chip EM check passed without the VDD shapes on TopMetal2"; exit 1; fi
	@grep -q "TopMetal2: .* lie on no known shape" $(OWN_EM_CHIP)/cut.log
	@if $(EM_CHIP_CHECK) --shapes $(OWN_EM_CHIP)/shapes.csv --currents $(EM_CHIP_RUN)/ir \
	    --report $(OWN_EM_CHIP)/other_report.json > $(OWN_EM_CHIP)/report.log; then \
	  echo "SELFTEST FAIL: the chip EM check passed on a run that solved another database"; exit 1; fi
	@grep -q "is not among the inputs" $(OWN_EM_CHIP)/report.log
	@echo "SELFTEST PASS: the chip EM check rejected the overload, the missing shapes and the other run"

# The layout's netlist must be what the flow's synthesis makes of the
# current RTL; with equiv (final against synthesis) this ties the layout
# to the RTL in a minute.
OWN_SYNTH    := $(BUILD)/own_synth

synth-match: $(OUT)/synth.v
	@mkdir -p $(OWN_SYNTH)
	$(PYTHON) scripts/design_files.py designs/bbrx_core.json > $(OWN_SYNTH)/files.f
	TOP=bbrx_core OUT_DIR=$(OWN_SYNTH) TMPDIR=/tmp yosys -q -l $(OWN_SYNTH)/synth.log -c flow/bbrx_core/synth.tcl
	@if cmp -s $(OWN_SYNTH)/synth.v $<; then echo "SYNTH MATCH PASS: $< is the synthesis of the current RTL"; \
	  else echo "SYNTH MATCH FAIL: $< differs from the synthesis of the current RTL"; exit 1; fi

# a netlist with one cell changed must fail
synth-match-selftest: $(OUT)/synth.v
	@mkdir -p $(OWN_SYNTH)/spoiled
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $< > $(OWN_SYNTH)/spoiled/synth.v
	@if $(MAKE) -s synth-match OUT=$(OWN_SYNTH)/spoiled -o $(OWN_SYNTH)/spoiled/synth.v > $(OWN_SYNTH)/spoiled.log; then \
	  echo "SELFTEST FAIL: the synthesis match passed a changed netlist"; exit 1; fi
	@grep -q "SYNTH MATCH FAIL" $(OWN_SYNTH)/spoiled.log
	@echo "SELFTEST PASS: the synthesis match rejected a changed netlist"

own-checks: scan-sim reset-sim bank-slack flat-timing em-check em-check-chip synth-match

# ----------------------------------------------------------------------------
# The test command of the README
# ----------------------------------------------------------------------------
# the two halves share no files, so they run side by side
test:
	$(MAKE) -j2 test-function test-flow

# own folders, since the early runs of test-flow use the default ones
test-function:
	signoff run signoff/bbrx_chip.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test_chip
	signoff run signoff/bbrx_core.toml --only lock,design,bench --out $(BUILD)/signoff/test_core

test-flow: place check-floorplan check-floorplan-selftest early

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------
# Both levels are built to GDS with the ECO stage, then the sign-off command
# runs on the core (the chip's LVS reads the core's run) and on the chip,
# one after the other because each DRC takes up to 14 GB, and the own
# checks follow. Every part runs even after a failure. The target fails
# unless both verdicts are SIGNOFF PASS (OPEN exits 0 as well) and every
# own check passed.
SIGNOFF_JOBS ?= 4

# thread counts of run R12J's stages: placement 7 (run R9b's, which R11 and
# R12 reuse), tree and global route 8 (R11's logs; R12's do not name it),
# detailed route 12, ECO and hold pass 8
RECORD_THREADS := PLACE_THREADS=7 CTS_THREADS=8 ROUTE_THREADS=12 ECO_THREADS=8

# The chip is made by a second make, which finds the routed core's LEF view
# when it reads this file; the first would take the placed abstract. The
# sign-off runs stand on a line without $(MAKE), so that make -n only prints
# them.
signoff:
	$(MAKE) FINISH_FROM=eco_clock_hold $(RECORD_THREADS) views
	$(MAKE) FINISH_FROM=eco_clock_hold chip check-chip
	@rm -f $(BUILD)/signoff_failed
	for level in bbrx_core bbrx_chip; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(BUILD)/signoff_$$level.log; \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff_$$level.log || touch $(BUILD)/signoff_failed; \
	done
	$(MAKE) -k FINISH_FROM=eco_clock_hold own-checks || touch $(BUILD)/signoff_failed
	@if [ -e $(BUILD)/signoff_failed ]; then echo "SIGNOFF TARGET FAIL: see the runs above"; exit 1; fi
	@echo "SIGNOFF TARGET PASS: both levels and the own checks"

clean:
	rm -rf $(OUT) $(CHIP) $(UNIT_OUT)

# ----------------------------------------------------------------------------
# Hand-off: views of both levels, pad and bond table
# ----------------------------------------------------------------------------
.PHONY: handoff pad-table pad-table-selftest

CORE_VIEWS    := $(OUT)/views
CHIP_VIEWS    := $(CHIP)/views
HANDOFF_MODES := func scan
PAD_TABLE     ?= $(CHIP)/pads.csv
PAD_RUN       ?= $(CHIP)

# one extraction, scaled for the slow and fast corners
$(CHIP_VIEWS)/bbrx_chip_typ.spef: $(CHIP)/final.odb scripts/chip_spef.tcl flow/bbrx_core/setup.tcl
	@mkdir -p $(CHIP_VIEWS)
	ODB=$< SPEF=$(CHIP_VIEWS)/bbrx_chip $(OPENROAD) -log $(CHIP)/chip_spef.log scripts/chip_spef.tcl

$(CHIP_VIEWS)/bbrx_chip.v: $(CHIP)/final.odb
	@mkdir -p $(CHIP_VIEWS)
	cp $(CHIP)/final.v $@

$(CORE_VIEWS)/bbrx_core_pg.v: $(OUT)/final.odb scripts/power_netlist.tcl
	@mkdir -p $(CORE_VIEWS)
	ODB=$< NETLIST=$@ $(OPENROAD) -log $(OUT)/power_netlist.log scripts/power_netlist.tcl

$(CHIP_VIEWS)/bbrx_chip_pg.v: $(CHIP)/final.odb scripts/power_netlist.tcl
	@mkdir -p $(CHIP_VIEWS)
	ODB=$< NETLIST=$@ $(OPENROAD) -log $(CHIP)/power_netlist.log scripts/power_netlist.tcl

# Each mode's constraints with the layout's clock arrivals written in, so
# that they need no sign-off helper; one session a mode, slow corner.
$(CORE_VIEWS)/bbrx_core.%.sdc: constraints/bbrx_core.%.sdc $(OUT)/final.odb scripts/mode_sdc.tcl
	@mkdir -p $(CORE_VIEWS)
	ODB=$(OUT)/final.odb SPEF=$(OUT)/final_slow.spef SDC=$< EXTRA_LIBS= OUT_SDC=$@ \
	  $(OPENROAD) -log $(OUT)/mode_sdc_$*.log scripts/mode_sdc.tcl

$(CHIP_VIEWS)/bbrx_chip.%.sdc: constraints/bbrx_chip.%.sdc $(CHIP)/final.odb $(CHIP_VIEWS)/bbrx_chip_typ.spef \
                               $(CORE_VIEWS)/bbrx_core.lef $(CORE_VIEWS)/bbrx_core_slow.lib scripts/mode_sdc.tcl
	ODB=$(CHIP)/final.odb SPEF=$(CHIP_VIEWS)/bbrx_chip_slow.spef SDC=$< EXTRA_LIBS=$(CORE_VIEWS)/bbrx_core_slow.lib \
	  OUT_SDC=$@ $(OPENROAD) -log $(CHIP)/mode_sdc_$*.log scripts/mode_sdc.tcl

MODE_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(CORE_VIEWS)/bbrx_core.$(mode).sdc $(CHIP_VIEWS)/bbrx_chip.$(mode).sdc)
HANDOFF_FILES := $(CHIP)/final.gds $(OUT)/final.gds \
                 $(CORE_VIEWS)/bbrx_core.v $(CORE_VIEWS)/bbrx_core_pg.v $(CHIP_VIEWS)/bbrx_chip.v $(CHIP_VIEWS)/bbrx_chip_pg.v \
                 $(CORE_VIEWS)/bbrx_core.lef \
                 $(foreach corner,slow typ fast,$(CORE_VIEWS)/bbrx_core_$(corner).lib) \
                 $(foreach corner,slow typ fast,$(CORE_VIEWS)/bbrx_core_$(corner).spef $(CHIP_VIEWS)/bbrx_chip_$(corner).spef) \
                 $(MODE_SDCS) $(PAD_TABLE)

handoff: views chip pad-table $(CORE_VIEWS)/bbrx_core_pg.v $(CHIP_VIEWS)/bbrx_chip.v $(CHIP_VIEWS)/bbrx_chip_pg.v \
         $(CHIP_VIEWS)/bbrx_chip_typ.spef $(MODE_SDCS)
	sha256sum $(HANDOFF_FILES) > $(CHIP)/handoff.sha256
	@echo "HANDOFF: $(words $(HANDOFF_FILES)) files, listed in $(CHIP)/handoff.sha256"

# every pad with its bond pad and TSSOP lead, the north row held to the board order
pad-table: $(CHIP)/final.odb
	ODB=$< TABLE=$(PAD_TABLE) RUN=$(PAD_RUN) $(OPENROAD) -log $(CHIP)/pad_table.log scripts/pad_table.tcl

# two north pads swapped must fail where the first of them stands
pad-table-selftest: $(CHIP)/final.odb
	ODB=$< OUT=$(CHIP)/pads_spoiled.odb $(OPENROAD) scripts/spoil_pads.tcl > /dev/null
	@if ODB=$(CHIP)/pads_spoiled.odb TABLE=$(CHIP)/pads_spoiled.csv RUN=spoiled \
	    $(OPENROAD) -log $(CHIP)/pads_spoiled.log scripts/pad_table.tcl > /dev/null; then \
	  echo "SELFTEST FAIL: the pad table passed two swapped north pads"; exit 1; fi
	@grep -qF "at pad 22 from the northwest corner: host_data[3] where the board has host_data[4]" $(CHIP)/pads_spoiled.log
	@echo "SELFTEST PASS: the pad table rejected two swapped north pads"
