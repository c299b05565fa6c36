# Padauk-REL build. The tools' own commands are in tools/tools.mk.

THREADS ?= 8
BUILD   ?= build
export THREADS BUILD

include tools/tools.mk

TILE_RTL := $(shell cat rtl/rel_tile.f)
TOP_RTL  := $(shell cat rtl/padauk_rel.f)

.PHONY: all synth tile top model test signoff clean

all: tile top

# synthesis
$(BUILD)/rel_tile/synth/synth.v: $(TILE_RTL) rtl/rel_tile.f tools/synth.tcl constraints/rel_tile_func.sdc constraints/rel_tile_common.sdc
	$(call synth_run,rel_tile,$(BUILD)/rel_tile/synth,constraints/rel_tile_func.sdc,rtl/rel_tile.f)

$(BUILD)/padauk_rel/synth/synth.v: $(TOP_RTL) rtl/padauk_rel.f tools/synth.tcl constraints/padauk_rel_func.sdc constraints/padauk_rel_common.sdc
	$(call synth_run,padauk_rel,$(BUILD)/padauk_rel/synth,constraints/padauk_rel_func.sdc,rtl/padauk_rel.f,BOX=rel_tile)

synth: $(BUILD)/rel_tile/synth/synth.v $(BUILD)/padauk_rel/synth/synth.v

# tile: floorplan, placement
$(BUILD)/rel_tile/1_floorplan.odb: $(BUILD)/rel_tile/synth/synth.v flow/common.tcl flow/settings.tcl flow/scan.tcl flow/tile/floorplan.tcl
	$(call pnr_run,flow/tile/floorplan.tcl,$(BUILD)/rel_tile/logs/1_floorplan.log)

$(BUILD)/rel_tile/2_place.odb: $(BUILD)/rel_tile/1_floorplan.odb flow/tile/place.tcl
	$(call pnr_run,flow/tile/place.tcl,$(BUILD)/rel_tile/logs/2_place.log)

tile: $(BUILD)/rel_tile/2_place.odb

# block: floorplan, placement
# tile views, one corner a session
VIEW_STAGE ?= 2_place
export VIEW_STAGE

$(BUILD)/rel_tile/views/rel_tile.lef: $(BUILD)/rel_tile/$(VIEW_STAGE).odb flow/tile/views.tcl
	for corner in slow typical fast; do \
	  CORNER=$$corner $(PNR_CMD) flow/tile/views.tcl > $(BUILD)/rel_tile/logs/views_$$corner.log 2>&1 || exit 1; \
	done

$(BUILD)/padauk_rel/1_floorplan.odb: $(BUILD)/padauk_rel/synth/synth.v $(BUILD)/rel_tile/views/rel_tile.lef flow/top/floorplan.tcl flow/common.tcl
	$(call pnr_run,flow/top/floorplan.tcl,$(BUILD)/padauk_rel/logs/1_floorplan.log)

$(BUILD)/padauk_rel/2_place.odb: $(BUILD)/padauk_rel/1_floorplan.odb flow/top/place.tcl
	$(call pnr_run,flow/top/place.tcl,$(BUILD)/padauk_rel/logs/2_place.log)

top: $(BUILD)/padauk_rel/2_place.odb

# protocol models, outside CI
model:
	sh model/run.sh $(BUILD)/model

test:
	bash .ci/run

clean:
	rm -rf $(BUILD)/rel_tile $(BUILD)/padauk_rel
