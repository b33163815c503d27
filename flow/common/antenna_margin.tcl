# Six nets still broke the antenna rule after detailed routing (run P5), with every repair at global
# routing, so a second round here works to 30% under the limit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
