source $::env(FLOW_DIR)/setup.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# FILL
# Every row gap gets a filler cell. Decaps stay out, because cells added
# after routing must carry no metal beyond the rails.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The database is written ahead of extraction, which drops the router's patches.
save_stage final

# EXTRACTION
# The kit has one set of extraction rules, so both corners share one SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/final.spef
read_spef $::env(FLOW_BUILD)/final.spef
read_constraints

# REPORTS
report_stage_timing final $reports
report_summary final $reports/final_summary.txt
