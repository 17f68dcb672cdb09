# recipes of the top that the shared ones lack

# a picture of a placed level, drawn without a display by OpenROAD's viewer:
# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)
