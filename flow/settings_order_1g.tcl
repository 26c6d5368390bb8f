# Layout settings of release 1.8
#
# Release 1.5's settings, with its core held, since the write-order logic
# would grow the derived outline by one row step and release 1.8 drops into
# release 1.5's place.

source flow/settings_lp.tcl

set core_size {162.864 125.280}

# Tune the macro trunks again on a new trial route. On the first tuning the
# westmost accumulator column's trunk was left on the register tree's delay
# net at its smallest size, 16 ps early on the trial route, and the macro
# buffers alone could not close it.
set cts_retune_trunks 1
