# expect: max_routing_layer
# Flow settings that let signals route on M7, above the partition's top layer.
include $(PROJECT_ROOT)/flow/table_stage/config.mk
export MAX_ROUTING_LAYER = M7
