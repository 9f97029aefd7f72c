include $(LAYOUT_DIR)/guillemot_cti/config.mk
