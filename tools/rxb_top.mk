# recipes of the top that the shared ones lack

# synthesis through the top's hooks: $(call synthesize_top,CONFIG,OUT_DIR)
synthesize_top = DESIGN_CONFIG=$(1) SYNTH_DIR=$(2) THREADS=$(THREADS) \
    $(SYNTH) $(TOOLS_DIR)rxb_top_hooks.tcl 2>&1 | tee $(2)/synth.log

# a picture of a placed level, drawn without a display by OpenROAD's viewer:
# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)
