# tofh_core in scan shift, 110 MHz grade: the reset bound follows the
# functional period

set functional_period 9.09
source [file join [file dirname [info script]] tofh_core.shift.sdc]
