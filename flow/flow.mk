DESIGN := yarraman_eq
BUILD ?= build
RTL ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(DESIGN).func.sdc
SDC_FILES := $(sort $(wildcard constraints/$(DESIGN).*.sdc))
FLOW_COMMON := flow/settings.tcl flow/stage.tcl $(SDC_FILES) tools/tools.mk $(FLOW_TOOL_COMMANDS)

export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)

.PHONY: synth floorplan scan grid global stitch place cts route eco final gds views picture final-picture readme-picture spares-picture \
  check-floorplan FORCE

# content stamps
# A step runs again only when the content of an input changes. Its stamp holds the inputs'
# checksums and is rewritten only when they differ, so a new date alone starts nothing.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a tool with its log in the step's folder, and shows the log's end if it fails.
define logged
	@mkdir -p $(@D)
	$(1) > $(2) 2>&1 || { tail -40 $(2); false; }
endef

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.md5: $(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.md5
	$(call logged,$(SYNTH) $(SYNTH_SCRIPT) $@ $(FUNC_SDC) $(RTL),$(BUILD)/synth/synth.log)

# layout stages, each from the database of the one before
define stage
$(1): $(BUILD)/$(1)/$(DESIGN).odb

$(BUILD)/$(1)/inputs.md5: flow/$(1).tcl $(FLOW_COMMON) $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.md5
	$$(call logged,$(PNR) flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
endef

$(eval $(call stage,floorplan,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call stage,scan,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call stage,grid,$(BUILD)/scan/$(DESIGN).odb))
$(eval $(call stage,global,$(BUILD)/grid/$(DESIGN).odb))
$(eval $(call stage,stitch,$(BUILD)/global/$(DESIGN).odb flow/spares.tcl))
$(eval $(call stage,place,$(BUILD)/stitch/$(DESIGN).odb))
$(eval $(call stage,cts,$(BUILD)/place/$(DESIGN).odb))
$(eval $(call stage,route,$(BUILD)/cts/$(DESIGN).odb))
$(eval $(call stage,eco,$(BUILD)/route/$(DESIGN).odb))

# The route stage writes the final database, DEF and netlist beside its own, for a look at a
# faulty route, and the ECO stage writes them again from its own.
FINAL := $(BUILD)/final/$(DESIGN)

final: $(FINAL).def $(FINAL).odb $(FINAL).v

$(FINAL).def $(FINAL).odb $(FINAL).v: $(BUILD)/eco/$(DESIGN).odb ;

$(BUILD)/gds/inputs.md5: flow/gds.py $(FINAL).def tools/tools.mk FORCE
	$(stamp)

$(FINAL).gds: $(BUILD)/gds/inputs.md5
	$(call logged,$(STREAM) flow/gds.py -rd def_file=$(FINAL).def -rd gds_file=$@,$(BUILD)/gds/gds.log)

# metal fill of a streamed layout: layout, folder, keep-away rectangles (none for a trial)
define fill
$(2)/inputs.md5: flow/fill.py $(1) $(3) tools/tools.mk FORCE
	$$(stamp)

$(2)/$(DESIGN).gds: $(2)/inputs.md5
	$$(call logged,$(STREAM) flow/fill.py -rd gds_file=$(1) -rd fill_file=$$@ -rd threads=$(THREADS) -rd keepaway_file=$(3),$(2)/fill.log)
endef

# The layout is filled once as a trial and timed with that fill. The nets of the paths that
# it leaves within the keep-away slack are then kept clear of fill, and the layout is filled
# again.
FILL_TIMING_STEPS := $(foreach corner,slow typical fast,$(foreach mode,func shift,$(corner)_$(mode)))
FILL_KEEPAWAY_SLACK := 0.1
FILL_KEEPAWAY_UM := 5.0

# keep-away of one revision: routed DEF, trial timing folder, file
define keepaway
$(3): flow/fill_keepaway.py $(1) $(foreach step,$(FILL_TIMING_STEPS),$(2)/$(step).slack)
	python3 flow/fill_keepaway.py --def $(1) --distance $(FILL_KEEPAWAY_UM) --out $$@ $(2)/*.nets
endef

FILLED := $(BUILD)/fill/$(DESIGN).gds
$(eval $(call fill,$(FINAL).gds,$(BUILD)/fill/trial))
$(eval $(call keepaway,$(FINAL).def,$(BUILD)/fill/trial-timing,$(BUILD)/fill/keepaway.txt))
$(eval $(call fill,$(FINAL).gds,$(BUILD)/fill,$(BUILD)/fill/keepaway.txt))

gds: $(FILLED)

# hand-off views: the parasitics of each corner from one extraction, the abstract,
# constraints and pin order from one session, a timing model for each corner and mode from a
# session of its own, and copies of the filled layout and the netlist, so that one folder
# holds all that the chip receives
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# The router's extraction reads the median net's capacitance 8% over sign-off's extraction,
# which OpenROAD's reproduces exactly, so the views are extracted with OpenROAD.
EXTRACT := openroad -exit -no_splash -threads $(THREADS)

# views of one revision: name, database, folder, filled layout, netlist, DEF
define views
$(1)_MODELS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(3)/$(DESIGN)_$(corner)_$(mode).lib))
$(1)_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(3)/$(DESIGN)_$(corner).spef)
$(1)_LAYOUT := $(3)/$(DESIGN).lef $(3)/$(DESIGN).func.sdc $(3)/$(DESIGN).shift.sdc $(3)/$(DESIGN).pins.csv
$(1)_COPIES := $(3)/$(DESIGN).gds $(3)/$(DESIGN).v

$(3)/$(DESIGN).gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(DESIGN).v: $(5)
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/parasitics.md5: flow/parasitics.tcl flow/settings.tcl tools/tools.mk $(6) FORCE
	$$(stamp)

$$($(1)_PARASITICS) &: $(3)/parasitics.md5
	$$(call logged,FLOW_VIEW_DEF=$(6) FLOW_VIEW_FOLDER=$(3) $(EXTRACT) flow/parasitics.tcl,$(3)/parasitics.log)

$(3)/inputs.md5: flow/views.tcl $(FLOW_COMMON) $(2) $$($(1)_PARASITICS) FORCE
	$$(stamp)

$$($(1)_LAYOUT) &: $(3)/inputs.md5
	$$(call logged,FLOW_VIEW=layout FLOW_VIEW_DATABASE=$(2) FLOW_VIEW_FOLDER=$(3) $(PNR) flow/views.tcl,$(3)/layout.log)

$(3)/$(DESIGN)_%.lib: $(3)/$(DESIGN).func.sdc
	$$(call logged,FLOW_VIEW=$$* FLOW_VIEW_DATABASE=$(2) FLOW_VIEW_FOLDER=$(3) $(PNR) flow/views.tcl,$(3)/$$*.log)
endef

$(eval $(call views,BASE_VIEWS,$(FINAL).odb,$(BUILD)/views,$(FILLED),$(FINAL).v,$(FINAL).def))

views: $(BASE_VIEWS_COPIES) $(BASE_VIEWS_PARASITICS) $(BASE_VIEWS_LAYOUT) $(BASE_VIEWS_MODELS)

# guard revision
# The patch in eco/ is applied to a copy of the RTL, which synthesis builds for the
# equivalence check, and the ECO script changes a copy of the frozen routed database.
GUARD := $(BUILD)/guard
GUARD_LAYOUT := $(GUARD)/layout/$(DESIGN)
GUARD_RTL := $(patsubst rtl/%,$(GUARD)/src/rtl/%,$(RTL))
GUARD_MAKE = $(MAKE) --no-print-directory BUILD=$(GUARD) RTL="$(GUARD_RTL)" REVISION=guard

.PHONY: guard-rtl guard-synth guard guard-gds guard-views guard-checks commit-views

# the guard revision's own build runs the base rules on its copy
ifndef REVISION

guard-rtl: $(GUARD_RTL)

$(GUARD)/src/inputs.md5: $(RTL) eco/guard.patch FORCE
	$(stamp)

$(GUARD_RTL) &: $(GUARD)/src/inputs.md5
	@rm -rf $(GUARD)/src/rtl && cp -r rtl $(GUARD)/src/rtl
	patch -s -p1 -d $(GUARD)/src < eco/guard.patch

guard-synth: $(GUARD_RTL)
	$(GUARD_MAKE) synth

$(GUARD)/layout/inputs.md5: flow/guard.tcl $(FLOW_COMMON) $(FINAL).odb FORCE
	$(stamp)

$(GUARD_LAYOUT).odb: $(GUARD)/layout/inputs.md5
	$(call logged,$(PNR) flow/guard.tcl,$(GUARD)/layout/guard.log)

$(GUARD_LAYOUT).def $(GUARD_LAYOUT).v: $(GUARD_LAYOUT).odb ;

guard: $(GUARD_LAYOUT).def $(GUARD_LAYOUT).v

$(GUARD)/gds/inputs.md5: flow/gds.py $(GUARD_LAYOUT).def tools/tools.mk FORCE
	$(stamp)

$(GUARD_LAYOUT).gds: $(GUARD)/gds/inputs.md5
	$(call logged,$(STREAM) flow/gds.py -rd def_file=$(GUARD_LAYOUT).def -rd gds_file=$@,$(GUARD)/layout/gds.log)

GUARD_FILLED := $(GUARD)/fill/$(DESIGN).gds
$(eval $(call fill,$(GUARD_LAYOUT).gds,$(GUARD)/fill/trial))
$(eval $(call keepaway,$(GUARD_LAYOUT).def,$(GUARD)/fill/trial-timing,$(GUARD)/fill/keepaway.txt))
$(eval $(call fill,$(GUARD_LAYOUT).gds,$(GUARD)/fill,$(GUARD)/fill/keepaway.txt))

guard-gds: $(GUARD_FILLED)

$(eval $(call views,GUARD_VIEWS,$(GUARD_LAYOUT).odb,$(GUARD)/views,$(GUARD_FILLED),$(GUARD_LAYOUT).v,$(GUARD_LAYOUT).def))

guard-views: $(GUARD_VIEWS_COPIES) $(GUARD_VIEWS_PARASITICS) $(GUARD_VIEWS_LAYOUT) $(GUARD_VIEWS_MODELS)

# The small views of a release are committed under views/, each revision in a folder of its own.
# They carry the build's own marking line, so the committed files equal the built ones.
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN).func.sdc $(DESIGN).shift.sdc $(DESIGN).pins.csv \
  $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(DESIGN)_$(corner)_$(mode).lib))

commit-views: views guard-views hangover-views
	@mkdir -p views/base views/guard views/hangover
	cp $(addprefix $(BUILD)/views/,$(COMMITTED_VIEWS)) views/base/
	cp $(addprefix $(GUARD)/views/,$(COMMITTED_VIEWS)) views/guard/
	cp $(addprefix $(HANGOVER)/views/,$(COMMITTED_VIEWS)) views/hangover/

# the project's own checks on the guard revision's routed netlist and tree
guard-checks: guard guard-synth
	$(GUARD_MAKE) NETLIST_STAGE=layout CLOCK_STAGE=layout equiv scan-shift netlist-4state check-clock
endif

# hangover revision
# A metal-only change on the guard revision: its patch follows the guard's on a copy of the RTL,
# and the ECO script rewires spare cells of the guard revision's routed database.
HANGOVER := $(BUILD)/hangover
HANGOVER_LAYOUT := $(HANGOVER)/layout/$(DESIGN)
HANGOVER_RTL := $(patsubst rtl/%,$(HANGOVER)/src/rtl/%,$(RTL))
HANGOVER_MAKE = $(MAKE) --no-print-directory BUILD=$(HANGOVER) RTL="$(HANGOVER_RTL)" REVISION=hangover

.PHONY: hangover-rtl hangover-synth hangover hangover-gds hangover-views hangover-checks hangover-wires

ifndef REVISION

hangover-rtl: $(HANGOVER_RTL)

$(HANGOVER)/src/inputs.md5: $(RTL) eco/guard.patch eco/hangover.patch FORCE
	$(stamp)

$(HANGOVER_RTL) &: $(HANGOVER)/src/inputs.md5
	@rm -rf $(HANGOVER)/src/rtl && cp -r rtl $(HANGOVER)/src/rtl
	patch -s -p1 -d $(HANGOVER)/src < eco/guard.patch
	patch -s -p1 -d $(HANGOVER)/src < eco/hangover.patch

# one rule synthesizes the revision, so that the targets that need it never start two runs at once
hangover-synth: $(HANGOVER)/synth/$(DESIGN).v

# The change is read from the resynthesised netlist as the cone that the guard revision's routed
# netlist lacks, mapped onto the spare gates, and the ECO stage wires it into spare cells.
include tools/eco.mk

HANGOVER_CONE := $(HANGOVER)/cone
SPARE_GATES = $(shell awk '/^set spare_cells/ { inside = 1; next } inside && /^}/ { inside = 0 } \
  inside && $$1 !~ /sdf/ { print $$1 }' flow/settings.tcl)
CONE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

$(HANGOVER)/synth/$(DESIGN).v: $(HANGOVER_RTL) FORCE
	$(HANGOVER_MAKE) synth

$(HANGOVER_CONE)/inputs.md5: flow/eco_cone.py $(ECO_CONE_SCRIPT) flow/settings.tcl $(GUARD_LAYOUT).v \
  $(HANGOVER)/synth/$(DESIGN).v FORCE
	$(stamp)

$(HANGOVER_CONE)/cells.txt: $(HANGOVER_CONE)/inputs.md5
	$(call logged,python3 flow/eco_cone.py --routed $(GUARD_LAYOUT).v --changed $(HANGOVER)/synth/$(DESIGN).v \
	  $(CONE_LIBERTY:%=--lib %) --constant scan_en=0 --constant test_mode=0 \
	  --cone $(@D)/cone.sv --table $(@D)/table.txt,$(@D)/cone.log)
	$(call logged,$(SYNTH) $(ECO_CONE_SCRIPT) $(@D)/mapped.v $(@D)/cone.sv $(SPARE_GATES),$(@D)/synth.log)
	$(call logged,python3 flow/eco_cone.py $(CONE_LIBERTY:%=--lib %) --mapped $(@D)/mapped.v --out $@,$(@D)/cells.log)

$(HANGOVER)/layout/inputs.md5: flow/hangover.tcl $(FLOW_COMMON) $(GUARD_LAYOUT).odb $(HANGOVER_CONE)/cells.txt FORCE
	$(stamp)

$(HANGOVER_LAYOUT).odb: $(HANGOVER)/layout/inputs.md5
	$(call logged,FLOW_ECO_CONE=$(HANGOVER_CONE) $(PNR) flow/hangover.tcl,$(HANGOVER)/layout/hangover.log)

$(HANGOVER_LAYOUT).def $(HANGOVER_LAYOUT).v: $(HANGOVER_LAYOUT).odb ;

hangover: $(HANGOVER_LAYOUT).def $(HANGOVER_LAYOUT).v

$(HANGOVER)/gds/inputs.md5: flow/gds.py $(HANGOVER_LAYOUT).def tools/tools.mk FORCE
	$(stamp)

$(HANGOVER_LAYOUT).gds: $(HANGOVER)/gds/inputs.md5
	$(call logged,$(STREAM) flow/gds.py -rd def_file=$(HANGOVER_LAYOUT).def -rd gds_file=$@,$(HANGOVER)/layout/gds.log)

HANGOVER_FILLED := $(HANGOVER)/fill/$(DESIGN).gds
$(eval $(call fill,$(HANGOVER_LAYOUT).gds,$(HANGOVER)/fill/trial))
$(eval $(call keepaway,$(HANGOVER_LAYOUT).def,$(HANGOVER)/fill/trial-timing,$(HANGOVER)/fill/keepaway.txt))
$(eval $(call fill,$(HANGOVER_LAYOUT).gds,$(HANGOVER)/fill,$(HANGOVER)/fill/keepaway.txt))

hangover-gds: $(HANGOVER_FILLED)

$(eval $(call views,HANGOVER_VIEWS,$(HANGOVER_LAYOUT).odb,$(HANGOVER)/views,$(HANGOVER_FILLED),$(HANGOVER_LAYOUT).v,$(HANGOVER_LAYOUT).def))

hangover-views: $(HANGOVER_VIEWS_COPIES) $(HANGOVER_VIEWS_PARASITICS) $(HANGOVER_VIEWS_LAYOUT) $(HANGOVER_VIEWS_MODELS)

# the project's own checks on the hangover revision's routed netlist and tree
hangover-checks: hangover hangover-synth
	$(HANGOVER_MAKE) NETLIST_STAGE=layout CLOCK_STAGE=layout equiv scan-shift netlist-4state check-clock

# wire length that the change added on each layer
hangover-wires: $(HANGOVER_LAYOUT).def scripts/wire_lengths.py
	python3 scripts/wire_lengths.py $(GUARD_LAYOUT).def $(HANGOVER_LAYOUT).def | tee $(HANGOVER)/layout/wires.txt
endif

picture: $(BUILD)/place/$(DESIGN).png

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	$(call logged,PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_FILE=$@ PICTURE_RESOLUTION=2.5 $(PICTURE) flow/picture.tcl,$(BUILD)/place/picture.log)

final-picture: $(FINAL).png

$(FINAL).png: $(FINAL).def flow/picture.tcl
	$(call logged,PICTURE_DEF=$(FINAL).def PICTURE_FILE=$@ PICTURE_RESOLUTION=2.5 $(PICTURE) flow/picture.tcl,$(BUILD)/final/picture.log)

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --start $(BUILD)/scan/$(DESIGN).def --placed $(BUILD)/place/$(DESIGN).def

# the README's picture, from the routed layout
readme-picture: $(FINAL).png
	convert $< -resize 480x -colors 64 doc/img/layout.png

# The viewer cannot mark cells without its window, so each spare cluster is circled on the
# routed layout's picture by its first flop, from the DEF. The picture holds the die at its
# middle at 2.5 um a pixel.
spares-picture: $(FINAL).png $(FINAL).def
	awk -v w=$$(identify -format %w $<) -v h=$$(identify -format %h $<) -v res=2.5 ' \
	  $$1 == "UNITS" { unit = $$4 } \
	  $$1 == "DIEAREA" { ox = (w - $$7 / unit / res) / 2; oy = (h + $$8 / unit / res) / 2 } \
	  $$1 == "-" && $$2 ~ /^spare_.*_sdfrbpq_1_0$$/ { x = ox + $$7 / unit / res; y = oy - $$8 / unit / res; \
	    printf "circle %d,%d %d,%d ", x, y, x + 7, y }' $(FINAL).def > $(BUILD)/final/spares.draw
	convert $< -fill none -stroke red -strokewidth 3 -draw "$$(cat $(BUILD)/final/spares.draw)" \
	  -resize 480x -colors 64 doc/img/spares.png
