# Release 1.3: the RTL change as a patch on a copy of the released RTL

ECO_DIR := $(BUILD)/eco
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
