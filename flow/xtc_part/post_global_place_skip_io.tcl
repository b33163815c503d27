source $::env(XTC_ROOT)/flow/common/scan_stitch.tcl
