# Echo engine implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 6
CHANNEL := build/flow/echo_channel
TOP := build/flow/echo_engine
OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
TOOLS := $(shell openroad -version 2>&1 | head -1) $(shell yosys -V 2>&1)
SETTINGS := "tools $(TOOLS)" "threads $(NUM_THREADS)"

# Show a stage's main lines while its whole log goes to a file
SHOW := awk '/^(\[ERROR|\[WARNING (STA|PPL|PDN|DPL|RSZ-0062)|Error|Reading [0-9]|Synthesized|Placeable|Die |Placed |Halo|Moved|check_setup|Pins |Starting|Scan chain|Setup at|Cells |worst slack|tns |Wrote)/ { print; fflush() }'

.PHONY: all synth-channel place-channel views-channel synth-top place-top ci-flow \
	check-floorplan check-floorplan-channel check-floorplan-top clean-flow FORCE

all: place-channel views-channel place-top

synth-channel: $(CHANNEL)/synth.v
place-channel: $(CHANNEL)/place.odb $(CHANNEL)/reports/place_summary.txt
views-channel: $(CHANNEL)/views/echo_channel.lef
synth-top: $(TOP)/synth.v
place-top: $(TOP)/place.odb $(TOP)/reports/place_summary.txt

# The partition through global placement, and the top's netlist for its early check
ci-flow: $(CHANNEL)/place_gp.odb $(TOP)/synth.v

# Floorplan and scan targets of the placed databases
check-floorplan: check-floorplan-channel check-floorplan-top

check-floorplan-channel: $(CHANNEL)/place_gp.odb
	LEVEL=echo_channel BUILD=$(CHANNEL) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/place_gp.odb
	LEVEL=echo_engine BUILD=$(TOP) $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(CHANNEL) $(TOP)

# Sections of a level's settings that a stage reads: $(1) design, $(2) headings
sections = $(foreach heading,$(2),flow/$(1)/config.tcl\#$(heading))

# Stage rules for one level: $(1) design, $(2) build folder, $(3) files that every
# stage of the level reads besides its own script, config and constraints
define level_rules
$(2)/synth.key: FORCE
	@flow/stage_key.sh $$@ flow/synth.tcl $(call sections,$(1),Design Synthesis) flow/design_files.py designs/$(1).json \
		$$(shell python3 flow/design_files.py designs/$(1).json) $(SETTINGS)

$(2)/synth.v: $(2)/synth.key
	@mkdir -p $(2)/logs
	@echo "== $(1): synthesis"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD=$(2) NUM_THREADS=$(NUM_THREADS) yosys -c flow/synth.tcl 2>&1 | tee $(2)/logs/synth.log | $(SHOW) && \
	echo "== $(1): synthesis took $$$$(( $$$$(date +%s) - start )) s"

$(2)/floorplan.key: $(2)/synth.v $(3) FORCE
	@flow/stage_key.sh $$@ flow/floorplan.tcl flow/open.tcl $(call sections,$(1),Design Floorplan) constraints/$(1)/*.sdc $$< $(3) $(SETTINGS)

$(2)/pdn.key: $(2)/floorplan.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/pdn.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Power) constraints/$(1)/*.sdc $$< $(3) $(SETTINGS)

$(2)/place_gp.key: $(2)/pdn.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/place_gp.tcl flow/scan_chains.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement) \
		constraints/$(1)/*.sdc $$< $(3) $(SETTINGS)

$(2)/place.key: $(2)/place_gp.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/place.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement) constraints/$(1)/*.sdc $$< $(3) $(SETTINGS)

$(2)/report.key: $(2)/place.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/report.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Report) constraints/$(1)/*.sdc $$< $(3) $(SETTINGS)

$(2)/%.odb: $(2)/%.key
	@mkdir -p $(2)/logs
	@echo "== $(1): $$*"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD=$(2) $(OPENROAD) flow/$$*.tcl 2>&1 | tee $(2)/logs/$$*.log | $(SHOW) && \
	echo "== $(1): $$* took $$$$(( $$$$(date +%s) - start )) s"

$(2)/reports/place_summary.txt: $(2)/report.key
	@mkdir -p $(2)/logs
	@echo "== $(1): report"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl 2>&1 | tee $(2)/logs/report.log | $(SHOW) && \
	echo "== $(1): report took $$$$(( $$$$(date +%s) - start )) s"
	@awk '/^Total/ && /%/ { print "overflow", $$$$NF }' $(2)/logs/report.log >> $$@
	@grep overflow $$@
endef

PARTITION_VIEWS := $(CHANNEL)/views/echo_channel.lef $(CHANNEL)/views/echo_channel_slow.lib \
	$(CHANNEL)/views/echo_channel_typ.lib $(CHANNEL)/views/echo_channel_fast.lib

$(eval $(call level_rules,echo_channel,$(CHANNEL),))
$(eval $(call level_rules,echo_engine,$(TOP),$(PARTITION_VIEWS)))

# Partition views, one corner a session
$(CHANNEL)/views.key: $(CHANNEL)/place.odb FORCE
	@flow/stage_key.sh $@ flow/views.tcl flow/open.tcl $(call sections,echo_channel,Design Views) constraints/echo_channel/*.sdc $< $(SETTINGS)

$(CHANNEL)/views/echo_channel.lef: $(CHANNEL)/views.key
	@mkdir -p $(CHANNEL)/logs
	@for corner in slow typ fast; do \
		echo "== echo_channel: views at $$corner"; \
		start=$$(date +%s); \
		CORNER=$$corner LEVEL=echo_channel BUILD=$(CHANNEL) $(OPENROAD) flow/views.tcl 2>&1 \
			| tee $(CHANNEL)/logs/views_$$corner.log | $(SHOW) || exit 1; \
		echo "== echo_channel: views at $$corner took $$(( $$(date +%s) - start )) s"; \
	done

$(filter %.lib,$(PARTITION_VIEWS)): $(CHANNEL)/views/echo_channel.lef

# Keys and stage outputs stay, so that an interrupted make reruns only what changed
.SECONDARY:
