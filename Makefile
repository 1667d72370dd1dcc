# Badger-EMT build: synthesis and layout of each level, and the sign-off runs

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: all synth synth-bank synth-frontend synth-top place place-bank place-frontend place-top \
        equiv equiv-bank equiv-frontend equiv-top cts route gds cts-bank route-bank gds-bank \
        cts-frontend route-frontend gds-frontend cts-top route-top gds-top views early handoff

all: synth place-bank

include tools/tools.mk
-include model/model.mk
include checks/checks.mk
include ci.mk
include signoff.mk
include handoff.mk
include power.mk
include pictures.mk

# synthesis
synth: synth-bank synth-frontend synth-top
synth-bank: build/emt_bank/synth.v
synth-frontend: build/emt_frontend/synth.v
synth-top: build/emt_top/synth.v

# placement
place: place-bank place-frontend place-top
place-bank: build/emt_bank/placed.def runs/emt_bank_placed.png
place-frontend: build/emt_frontend/placed.def runs/emt_frontend_placed.png
place-top: build/emt_top/placed.def runs/emt_top_placed.png

# equivalence of each placed level with its RTL
equiv: equiv-bank equiv-frontend equiv-top
equiv-bank: build/emt_bank/equiv/verdict.txt
equiv-frontend: build/emt_frontend/equiv/verdict.txt
equiv-top: build/emt_top/equiv/verdict.txt

# partitions' abstracts and timing views, from their final databases
views: $(call partition_lefs,$(PARTITIONS)) \
       $(foreach corner,$(VIEW_CORNERS),$(call partition_libs,$(PARTITIONS),$(corner)))

# clock tree, routing and GDS
cts-bank: build/emt_bank/cts.def
route-bank: build/emt_bank/routed.def
gds-bank: build/emt_bank/final.def build/emt_bank/final.gds
cts-frontend: build/emt_frontend/cts.def
route-frontend: build/emt_frontend/routed.def
gds-frontend: build/emt_frontend/final.def build/emt_frontend/final.gds
cts-top: build/emt_top/cts.def
route-top: build/emt_top/routed.def runs/emt_top_routed.png
gds-top: build/emt_top/final.def build/emt_top/final.gds

# every level in order: the partitions, their views, then the top, which needs the views
cts: cts-bank cts-frontend views cts-top
route: route-bank route-frontend views route-top
gds: gds-bank gds-frontend views gds-top

# sign-off
early: build/emt_bank/placed.def build/emt_frontend/placed.def build/emt_top/placed.def
	signoff run signoff/emt_bank.toml --early build/emt_bank/placed.def
	signoff run signoff/emt_frontend.toml --early build/emt_frontend/placed.def
	signoff run signoff/emt_top.toml --early build/emt_top/placed.def

# hand-off set for chip integration in build/handoff: GDS, abstracts, timing views, netlists,
# parasitics, flat constraints, budgets and the clock table, from the signed-off levels
handoff: handoff-manifest
