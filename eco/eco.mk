# Release 1.3: the RTL change as a patch on a copy of the released RTL

ECO_DIR := $(BUILD)/eco
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_DESIGN := eco/design.json
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch

.PHONY: eco-rtl

# The copy is made again whenever the released files or a patch change.
eco-rtl: $(ECO_DIR)/rtl.sha
	@test -f $(ECO_DIR)/sources.done || { echo "eco-rtl: patched copy missing"; exit 1; }

$(ECO_DIR)/rtl.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv tb/kivu_doa_tb.sv $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH)) > $@.new
	@if cmp -s $@.new $@ && test -f $(ECO_DIR)/sources.done; then rm $@.new; else \
	  rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/sources.done; \
	  mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb; \
	  cp rtl/*.sv $(ECO_DIR)/rtl/; cp tb/kivu_doa_tb.sv $(ECO_DIR)/tb/; \
	  patch -s -p1 -d $(ECO_DIR) < $(ECO_RTL_PATCH) || { rm -f $@.new; echo "eco-rtl: $(ECO_RTL_PATCH) does not apply"; exit 1; }; \
	  if [ -f $(ECO_TB_PATCH) ]; then patch -s -p1 -d $(ECO_DIR) < $(ECO_TB_PATCH) \
	    || { rm -f $@.new; echo "eco-rtl: $(ECO_TB_PATCH) does not apply"; exit 1; }; fi; \
	  find $(ECO_DIR)/rtl $(ECO_DIR)/tb -name '*.orig' -delete; \
	  mv $@.new $@; touch $(ECO_DIR)/sources.done; echo "eco-rtl: patched copy in $(ECO_DIR)"; fi

# synthesis of the patched copy
ECO_SYNTH_DIR := $(ECO_DIR)/synth
# Three threads, so that the synthesis and the proofs fit a lane of CI's
# third column. Both give the same result at any thread count.
ECO_THREADS ?= 3
ECO_SUBMAKE = $(MAKE) --no-print-directory SYNTH_DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) \
  SYNTH_NETLIST=$(ECO_SYNTH_DIR)/kivu_doa.v SYNTH_THREADS=$(ECO_THREADS)

.PHONY: eco-synth
eco-synth: eco-rtl
	$(ECO_SUBMAKE) synth

# start of the layout patch
# The patch is written for the released routed DEF and no other, so its
# SHA-256 must equal the one recorded for release 1.2.
ECO_START_SHA := eco/start.sha256

.PHONY: eco-start eco-start-bad eco-patch eco-route eco-layout
eco-start: $(ECO_LAYOUT_DIR)/start.ok

$(ECO_LAYOUT_DIR)/start.ok: $(LAYOUT_DIR)/final.def $(ECO_START_SHA) FORCE
	@mkdir -p $(@D)
	@if sha256sum --quiet -c $(ECO_START_SHA); then \
	  cmp -s $(ECO_START_SHA) $@ || cp $(ECO_START_SHA) $@; \
	else rm -f $@; echo "eco-start: $(LAYOUT_DIR)/final.def is not release 1.2's routed DEF"; exit 1; fi

# A DEF with one coordinate changed must fail the comparison.
eco-start-bad: $(LAYOUT_DIR)/final.def
	@mkdir -p $(ECO_DIR)/start_bad/$(LAYOUT_DIR)
	@sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( \1 1/' $(LAYOUT_DIR)/final.def > $(ECO_DIR)/start_bad/$(LAYOUT_DIR)/final.def
	@cmp -s $(LAYOUT_DIR)/final.def $(ECO_DIR)/start_bad/$(LAYOUT_DIR)/final.def \
	  && { echo "eco-start-bad: the changed DEF equals the start"; exit 1; } || true
	@cd $(ECO_DIR)/start_bad && if sha256sum --quiet -c $(abspath $(ECO_START_SHA)) 2>/dev/null; then \
	  echo "eco-start-bad: a changed DEF passed the start comparison"; exit 1; \
	else echo "eco-start-bad: the changed DEF failed the start comparison, as it must"; fi

eco-patch: $(ECO_LAYOUT_DIR)/patch.done
eco-route: $(ECO_LAYOUT_DIR)/route.done
eco-layout: $(ECO_LAYOUT_DIR)/final.def

# equivalence of the patched layout with the patched RTL
# The stages of the patched RTL's own synthesis lead the proof. With the
# released synthesis's stages it had not ended after 19 minutes, and with
# none it found no relation between the registers. The released routed
# netlist must fail.
.PHONY: eco-equiv eco-equiv-bad
eco-equiv: eco-synth
	@test -f $(ECO_LAYOUT_DIR)/eco_final.v || { echo "eco-equiv: no $(ECO_LAYOUT_DIR)/eco_final.v"; exit 1; }
	$(ECO_SUBMAKE) equiv NETLIST=$(ECO_LAYOUT_DIR)/eco_final.v EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages

eco-equiv-bad: eco-synth
	@test -f $(LAYOUT_DIR)/final.v || { echo "eco-equiv-bad: no $(LAYOUT_DIR)/final.v"; exit 1; }
	@mkdir -p $(ECO_DIR)/released
	@cp $(LAYOUT_DIR)/final.v $(ECO_DIR)/released/released_final.v
	@if $(ECO_SUBMAKE) equiv NETLIST=$(ECO_DIR)/released/released_final.v EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages \
	  > $(ECO_DIR)/released/equiv.log 2>&1; then \
	  tail -n 5 $(ECO_DIR)/released/equiv.log; \
	  echo "eco-equiv-bad: the released netlist passed against the patched RTL"; exit 1; \
	else $(call equiv_differs,released_final) \
	  || { tail -n 20 $(ECO_DIR)/released/equiv.log; echo "eco-equiv-bad: no difference was found"; exit 1; }; \
	  echo "eco-equiv-bad: the released netlist failed, as it must"; fi

# views and checks of the patched layout
# The released targets run again with the layout folder and every output
# folder moved under build/eco. The patched DEF is never remade from here.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory -o $(ECO_LAYOUT_DIR)/final.def \
  LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_DIR)/views PAIR_DIR=$(ECO_DIR)/pair_timing \
  M7_FILL_DIR=$(ECO_DIR)/m7_fill CHECKS_DIR=$(ECO_DIR)/checks VIEWS_TARGET=eco-views

.PHONY: eco-views eco-lef eco-checks eco-check-route eco-check-layout eco-check-clock eco-check-gates \
  eco-check-liberty eco-pair-timing eco-m7-fill-timing eco-test-scan
eco-views:
	$(ECO_CHECK_MAKE) views

# The patch draws nothing at the edge, so the abstract must equal release 1.2's.
eco-lef: eco-views
	@cmp $(ECO_DIR)/views/kivu_doa.lef views/kivu_doa.lef \
	  && echo "eco-lef: the abstract of the patched layout equals views/kivu_doa.lef"

eco-check-route:
	$(ECO_CHECK_MAKE) check-route

eco-check-layout:
	$(ECO_CHECK_MAKE) check-layout

eco-check-clock:
	$(ECO_CHECK_MAKE) check-clock

eco-check-gates:
	$(ECO_CHECK_MAKE) check-gates

eco-check-liberty:
	$(ECO_CHECK_MAKE) check-liberty

eco-pair-timing:
	$(ECO_CHECK_MAKE) pair-timing

eco-m7-fill-timing:
	$(ECO_CHECK_MAKE) m7-fill-timing

eco-test-scan:
	$(ECO_CHECK_MAKE) test-scan

eco-checks: eco-check-route eco-check-layout eco-check-clock eco-check-gates eco-check-liberty \
  eco-pair-timing eco-m7-fill-timing eco-test-scan eco-lef

# lock, design and bench checks of release 1.3's configuration
.PHONY: eco-signoff-bench
eco-signoff-bench: eco-rtl
	signoff run signoff/kivu_doa_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff_eco_bench

# picture of the patched layout, the patch's cells in red
.PHONY: eco-picture
eco-picture:
	$(PYTHON) eco/picture.py --def $(ECO_LAYOUT_DIR)/final.def --out $(ECO_LAYOUT_DIR)/final.png
