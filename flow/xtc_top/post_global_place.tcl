source $::env(XTC_ROOT)/flow/xtc_top/pin_registers.tcl
source $::env(XTC_ROOT)/flow/xtc_top/scan_stitch.tcl
