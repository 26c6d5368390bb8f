# Layout settings of release 1.9
#
# Release 1.6's settings, with the core that the specification derives for
# the derivative held, since the write-order logic would grow the derived
# outline by one row step and release 1.9 drops into release 1.6's place.

source flow/settings_lanes4.tcl

set core_size {154.656 118.800}
