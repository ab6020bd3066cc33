# Functional constraints with scan_en left free, so that the shift paths are timed and get hold repair
set ::scan_enable_free 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
