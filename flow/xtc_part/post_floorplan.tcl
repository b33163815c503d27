source $::env(XTC_ROOT)/flow/common/scan_replace.tcl
