# the kit has no taps: only remove rows under the SRAMs and their halo
cut_rows -halo_width_x $::env(XTC_MACRO_HALO) -halo_width_y $::env(XTC_MACRO_HALO)
