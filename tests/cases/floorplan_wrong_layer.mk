# The top's settings with signal routing allowed up to M8.
include $(dir $(DESIGN_CONFIG))/../../flow/dds_top/config.mk
export MAX_ROUTING_LAYER = M8
