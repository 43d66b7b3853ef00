# the flow's settings with 14 um channels, a narrower south strip and no fence for the line arbiter
source flow/top/settings.tcl
set channel 14.0
set south_strip 20.0
dict unset unit_patterns middle
