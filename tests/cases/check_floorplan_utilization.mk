# expect: utilization
# Flow settings that claim a 70% target, far from what the placed database holds.
include $(PROJECT_ROOT)/flow/table_stage/config.mk
export CORE_UTILIZATION = 70
