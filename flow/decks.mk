# ============================================================================
# decks.mk  -  strict antenna deck and extra DRC rules of the top
# ============================================================================

# Read after flow/signoff.mk, whose check paths and views it uses.

KLAYOUT          ?= klayout
DECK_CORES       ?= 3
ANTENNA_TIMEOUT  ?= 7200
ANTENNA_WORK     := $(CHECKS_WORK)/antenna_strict
ANTENNA_GDS      ?= $(TOP_GDS_UNFILLED)
DRC_EXTRA_RUN    := $(SIGNOFF_OUT)/corr_top_drc_extra
PART_EXTRA_RUN   := $(SIGNOFF_OUT)/corr_part_drc_extra

.PHONY: own-antenna_strict top-antenna top-drc-extra part-drc-extra top-edge-check

# ----------------------------------------------------------------------------
# Strict antenna deck
# ----------------------------------------------------------------------------
# The deck's threads serve only its tiled mode, and it runs deep. Gates are
# named from the sign-off run's export, which that run held to the GDS. It
# reads the GDS before fill: fill is floating metal that joins no gate, so
# the ratios are the same, and the deck's time stays that of the wiring.
own-antenna_strict:
	$(PYTHON) checks/antenna_strict.py --gds $(ANTENNA_GDS) --top corr_top --klayout "$(KLAYOUT)" \
	    --threads 1 --timeout $(ANTENNA_TIMEOUT) --work $(ANTENNA_WORK) --json $(ANTENNA_WORK)/markers.json \
	    --def $(TOP_RUN)/layout/final.def --block corr_part=$(PART_RUN)/layout/final.def \
	    $(foreach lef,$(CHECK_LEFS) $(TOP_PART_LEF),--lef $(lef))

top-antenna: own-antenna_strict

# ----------------------------------------------------------------------------
# Extra DRC rules and density
# ----------------------------------------------------------------------------
# A release leaves the kit's extra rules out at both levels. These runs take
# them, with the main rules and density, on each level's final (filled) GDS,
# each in a folder of its own. The top's needs the partition's sign-off run
# on the same partition GDS.
top-drc-extra:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/corr_top.toml -D decks=extra --only drc -j $(DECK_CORES) --out $(DRC_EXTRA_RUN)

# The partition's own runs take the extra rules unless they are a release.
part-drc-extra:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/corr_part.toml --only drc -j $(DECK_CORES) --out $(PART_EXTRA_RUN)

# ----------------------------------------------------------------------------
# The deck's M2.a and M2.b markers inside the partitions at the top
# ----------------------------------------------------------------------------
# Sign-off does not count markers inside the partitions' black boxes, whose
# copy leaves some vias out. This checks each such place on the whole
# geometry of the top's GDS, partitions and vias included.
top-edge-check:
	$(PYTHON) checks/macro_edge_width.py --gds $(TOP_GDS) --top corr_top --report $(TOP_RUN)/drc/back.lyrdb
