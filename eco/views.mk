# Layout views that the ECO's scratch routing session reads

print-lefs:
	@echo export ECO_LEFS=\"$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)\" \
	  FLOW_DIR=$(FLOW_DIR) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
