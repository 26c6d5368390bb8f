# Layout settings of release 1.8
#
# Release 1.5's settings, with its core held, since the write-order logic
# would grow the derived outline by one row step and release 1.8 drops into
# release 1.5's place.

source flow/settings_lp.tcl

set core_size {162.864 125.280}
