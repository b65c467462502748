LEVELS := ime_channel ime_top

.PHONY: all ci $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) equiv-ime_channel \
	$(addprefix early-,$(LEVELS)) $(addprefix signoff-design-,$(LEVELS)) $(addprefix validate-,$(LEVELS)) check-floorplan standin-ime_channel

all: synth-ime_channel synth-ime_top

include tools/flow.mk
include tools/checks.mk

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth/netlist.done

$(addprefix place-,$(LEVELS)): place-%: build/%/flow/placed.done

equiv-ime_channel: build/ime_channel/equiv/passed

standin-ime_channel: build/ime_channel/standin/views.done

ci:
	bash scripts/ci.sh

# protocol models, outside CI (needs the rumur package)
.PHONY: model
model:
	bash model/run.sh
