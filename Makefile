# Echo engine implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
CHANNEL := build/flow/echo_channel
TOP := build/flow/echo_engine
OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
STA := sta -no_init -no_splash -threads $(NUM_THREADS) -exit
TOOLS := $(shell openroad -version 2>&1 | head -1) $(shell yosys -V 2>&1)
SETTINGS := "tools $(TOOLS)" "threads $(NUM_THREADS)"

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHANNEL_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
CORNERS := slow typ fast
MODES := func shift bist
# Empty cells inside the SRAMs' layouts, which the GDS merge may leave empty
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

PARTITION_VIEWS := $(CHANNEL)/handoff/echo_channel.lef $(foreach corner,$(CORNERS),$(CHANNEL)/handoff/echo_channel_$(corner).lib)

# Hand-off files of a level: $(1) design, $(2) build folder
handoff_files = $(2)/handoff/$(1).gds $(2)/handoff/$(1).lef $(foreach corner,$(CORNERS),$(2)/handoff/$(1)_$(corner).lib) \
	$(2)/handoff/$(1).v $(2)/handoff/$(1)_physical.v $(foreach corner,$(CORNERS),$(2)/handoff/$(1)_$(corner).spef) \
	$(foreach mode,$(MODES),$(2)/handoff/$(1)_$(mode).sdc) $(2)/handoff/$(1)_scan.stil

# Show a stage's main lines while its whole log goes to a file
SHOW := awk '/^(\[ERROR|\[WARNING (STA|PPL|PDN|DPL|RSZ-0062)|Error|Reading [0-9]|Synthesized|Placeable|Die |Placed |Halo|Moved|check_setup|Pins |Starting|Scan chain|Setup at|Cells |worst slack|tns |Wrote|Routed|ECO|Router violations|Congested|Shared tie|Mend|Upsize|Spare clocks|Rebuffer|Supplies connected|Spare cells|Partition pins|Antenna margin: [0-9]|Route: |Clock net splits|Clock pins delayed|Partition clock|Register clocks|\[INFO (CTS-0036|GRT-0096|DRT-0199|ANT-0002)\])/ { print; fflush() }'

.PHONY: all synth-channel place-channel route-channel views-channel synth-top place-top route-top \
	handoff handoff-channel handoff-top ci-flow check-floorplan check-floorplan-channel check-floorplan-top \
	signoff signoff-channel signoff-top own-checks clean-flow FORCE

all: handoff

synth-channel: $(CHANNEL)/synth.v
place-channel: $(CHANNEL)/place.odb $(CHANNEL)/reports/place_summary.txt
route-channel: $(CHANNEL)/final.gds
views-channel: $(PARTITION_VIEWS)
synth-top: $(TOP)/synth.v
place-top: $(TOP)/place.odb $(TOP)/reports/place_summary.txt
route-top: $(TOP)/final.gds

# Hand-off views of both levels: GDS, LEF, Liberty and SPEF for each corner, the netlist with
# and without physical cells, SDC for each mode and the scan chains
handoff: handoff-channel handoff-top
handoff-channel: $(call handoff_files,echo_channel,$(CHANNEL))
handoff-top: $(call handoff_files,echo_engine,$(TOP))

# The partition through global placement, and the top's netlist for its early check
ci-flow: $(CHANNEL)/place_gp.odb $(TOP)/synth.v

# Floorplan and scan targets of the placed databases
check-floorplan: check-floorplan-channel check-floorplan-top

check-floorplan-channel: $(CHANNEL)/place_gp.odb
	LEVEL=echo_channel BUILD=$(CHANNEL) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/place_gp.odb
	LEVEL=echo_engine BUILD=$(TOP) $(OPENROAD) scripts/check_floorplan.tcl

# Whole sign-off of both levels, the partition first since the top's levels check reads
# its verdict, then the project's own checks on the final databases. Every part runs,
# and the target fails if any of them failed.
signoff: handoff
	@status=0; \
	signoff run signoff/echo_channel.toml 2>&1 | tee build/signoff_echo_channel.log || status=1; \
	signoff run signoff/echo_engine.toml 2>&1 | tee build/signoff_echo_engine.log || status=1; \
	tests/own_checks.sh 2>&1 | tee build/own_checks.log || status=1; \
	exit $$status

# The same in parts, for a machine that cannot give it one long run. Run them in
# this order: handoff-channel, signoff-channel, handoff-top, signoff-top, own-checks.
# The top's sign-off reads the partition's verdict, so signoff-channel comes first.
signoff-channel: handoff-channel
	signoff run signoff/echo_channel.toml 2>&1 | tee build/signoff_echo_channel.log

signoff-top: handoff
	signoff run signoff/echo_engine.toml 2>&1 | tee build/signoff_echo_engine.log

own-checks: handoff
	tests/own_checks.sh 2>&1 | tee build/own_checks.log

clean-flow:
	rm -rf $(CHANNEL) $(TOP)

# Sections of a level's settings that a stage reads: $(1) design, $(2) headings
sections = $(foreach heading,$(2),flow/$(1)/config.tcl\#$(heading))

# Constraints that the layout stages read: the flow's SDC and the functional mode's, which
# it sources. The other modes' SDCs reach only the hand-off, so a change there reruns no layout.
flow_sdcs = constraints/$(1)/flow.sdc constraints/$(1)/func.sdc

# Stage rules for one level: $(1) design, $(2) build folder, $(3) files that every
# stage of the level reads besides its own script, config and constraints, $(4) its
# SRAMs, $(5) and $(6) the partitions' abstracts and layouts, $(7) their scan chains, $(8) the
# stage that the final one starts from (final_from in the level's settings), $(9) the
# partitions' build folders, whose final netlists and wires the level's Liberty views read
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
	@flow/stage_key.sh $$@ flow/floorplan.tcl flow/open.tcl $(call sections,$(1),Design Floorplan) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/pdn.key: $(2)/floorplan.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/pdn.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Power) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/place_gp.key: $(2)/pdn.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/place_gp.tcl flow/spare_cells.tcl flow/scan_chains.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement) \
		$(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/place.key: $(2)/place_gp.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/place.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/cts.key: $(2)/place.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/cts.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Clock) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/grt.key: $(2)/cts.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/grt.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Routing) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/route.key: $(2)/grt.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/route.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Routing Extraction) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/eco.key: $(2)/route.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/eco.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Routing ECO Extraction) $(call flow_sdcs,$(1)) $$< $(2)/route*.spef $(3) $(SETTINGS)

$(2)/mend.key: $(2)/eco.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/mend.tcl flow/extract.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Routing ECO Extraction) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/upsize.key: $(2)/mend.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/upsize.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Routing ECO Extraction Upsize) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/spare_clocks.key: $(2)/upsize.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/spare_clocks.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Routing ECO Extraction Spares) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/final.key: $(2)/$(8).odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/final.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Routing Extraction Final Report) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/report.key: $(2)/place.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/report.tcl flow/open.tcl $(call sections,$(1),Design Floorplan Placement Report) $(call flow_sdcs,$(1)) $$< $(3) $(SETTINGS)

$(2)/%.odb: $(2)/%.key
	@mkdir -p $(2)/logs
	@echo "== $(1): $$*"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/$$*.tcl 2>&1 | tee $(2)/logs/$$*.log | $(SHOW) && \
	echo "== $(1): $$* took $$$$(( $$$$(date +%s) - start )) s"

$(2)/reports/place_summary.txt: $(2)/report.key
	@mkdir -p $(2)/logs
	@echo "== $(1): report"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl 2>&1 | tee $(2)/logs/report.log | $(SHOW) && \
	echo "== $(1): report took $$$$(( $$$$(date +%s) - start )) s"
	@awk '/^Total/ && /%/ { print "overflow", $$$$NF }' $(2)/logs/report.log >> $$@
	@grep overflow $$@

# Stream the final DEF with the platform's layer map, merging the cells' and macros'
# layouts; the layout technology names its LEFs relative to the DEF's folder. The
# stream runs again only on new content, and its dates are cleared, so that the same
# database gives the same bytes, which the top's sign-off matches with the partition's
$(2)/gds.key: $(2)/final.odb $(5) $(6) FORCE
	@flow/stage_key.sh $$@ flow/gds_dates.py $(2)/final.odb $(2)/final.def $(5) $(6) \
		$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(4),$(SRAM_VIEWS)/gds/$(macro).gds $(SRAM_VIEWS)/lef/$(macro).lef) \
		$(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef "tools $(TOOLS)"

$(2)/final.gds: $(2)/gds.key
	@echo "== $(1): GDS"
	@start=$$$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt --output $(2)/final.lyt \
		--reference-dir $(2) --map-files $(PLATFORM)/sg13g2.map --lef-files $(PLATFORM)/lef/sg13g2_tech.lef \
		$(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(4),$(SRAM_VIEWS)/lef/$(macro).lef) $(5) && \
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
		-rd in_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(4),$(SRAM_VIEWS)/gds/$(macro).gds) $(6)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(2)/final.lyt -rd out_file=$$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/logs/gds.log | grep -E 'ERROR|WARN|All LEF|orphan' && \
	python3 flow/gds_dates.py $$@ && \
	echo "== $(1): GDS took $$$$(( $$$$(date +%s) - start )) s"

# Views, one corner a session, from the final database and its extracted wires. A level
# with partitions times its Liberty views on the flat netlists in OpenSTA.
$(2)/views.key: $(2)/final.odb $(3) $(foreach folder,$(9),$(folder)/final.odb) FORCE
	@flow/stage_key.sh $$@ flow/views.tcl flow/open.tcl $(call sections,$(1),Design Extraction Views) $(call flow_sdcs,$(1)) $$< $(2)/final*.spef $(3) \
		$(if $(9),flow/views_flat.tcl $(2)/final.v $(foreach folder,$(9),$(folder)/final.v $(folder)/final*.spef) "sta $$(shell sta -version)") $(SETTINGS)

$(2)/handoff/$(1).lef: $(2)/views.key
	@mkdir -p $(2)/logs
	@for corner in $(CORNERS); do \
		echo "== $(1): views at $$$$corner"; \
		start=$$$$(date +%s); \
		CORNER=$$$$corner LEVEL=$(1) BUILD=$(2) $(OPENROAD) flow/views.tcl 2>&1 \
			| tee $(2)/logs/views_$$$$corner.log | $(SHOW) || exit 1; \
		$(if $(9),CORNER=$$$$corner LEVEL=$(1) BUILD=$(2) $(STA) flow/views_flat.tcl 2>&1 \
			| tee $(2)/logs/views_flat_$$$$corner.log | $(SHOW) || exit 1;) \
		echo "== $(1): views at $$$$corner took $$$$(( $$$$(date +%s) - start )) s"; \
	done

$(foreach corner,$(CORNERS),$(2)/handoff/$(1)_$(corner).lib): $(2)/handoff/$(1).lef

# Netlist, parasitics and constraints, one mode a session
$(2)/handoff.key: $(2)/final.odb $(3) FORCE
	@flow/stage_key.sh $$@ flow/handoff.tcl flow/open.tcl $(call sections,$(1),Design Extraction Final) constraints/$(1)/*.sdc $$< $(2)/final*.spef $(3) $(SETTINGS)

$(2)/handoff/$(1).v: $(2)/handoff.key
	@mkdir -p $(2)/logs
	@for mode in $(MODES); do \
		echo "== $(1): hand-off for $$$$mode"; \
		MODE=$$$$mode LEVEL=$(1) BUILD=$(2) $(OPENROAD) flow/handoff.tcl 2>&1 \
			| tee $(2)/logs/handoff_$$$$mode.log | $(SHOW) || exit 1; \
	done

$(2)/handoff/$(1)_physical.v $(foreach corner,$(CORNERS),$(2)/handoff/$(1)_$(corner).spef) \
	$(foreach mode,$(MODES),$(2)/handoff/$(1)_$(mode).sdc): $(2)/handoff/$(1).v

# Scan chains traced in the final database and held to the stitched order
$(2)/scan.key: $(2)/final.odb $(3) $(7) FORCE
	@flow/stage_key.sh $$@ flow/scan_description.tcl flow/open.tcl $(call sections,$(1),Design) constraints/$(1)/shift.sdc \
		$$< $(2)/reports/scan_order.txt $(3) $(7) $(SETTINGS)

$(2)/handoff/$(1)_scan.stil: $(2)/scan.key
	@mkdir -p $(2)/logs
	@echo "== $(1): scan description"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD=$(2) $(OPENROAD) flow/scan_description.tcl 2>&1 | tee $(2)/logs/scan_description.log | $(SHOW) && \
	echo "== $(1): scan description took $$$$(( $$$$(date +%s) - start )) s"

$(2)/handoff/$(1).gds: $(2)/final.gds
	@mkdir -p $(2)/handoff
	cp $$< $$@
endef

$(eval $(call level_rules,echo_channel,$(CHANNEL),,$(CHANNEL_MACROS),,,,mend))
$(eval $(call level_rules,echo_engine,$(TOP),$(PARTITION_VIEWS) $(CHANNEL)/reports/scan_order.txt,$(TOP_MACROS),\
	$(CHANNEL)/handoff/echo_channel.lef,$(CHANNEL)/final.gds,$(CHANNEL)/handoff/echo_channel_scan.stil,spare_clocks,$(CHANNEL)))

# The partition's chain order, which the top's stitching reads
$(CHANNEL)/reports/scan_order.txt: $(CHANNEL)/place_gp.odb

# Keys and stage outputs stay, so that an interrupted make reruns only what changed
.SECONDARY:
