# expect: utilization_spares
# Flow settings that claim a 62% target, which the cells with their spares do not reach.
include $(PROJECT_ROOT)/flow/table_stage/config.mk
export CORE_UTILIZATION = 62
