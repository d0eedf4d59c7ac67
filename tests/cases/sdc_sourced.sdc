# Deliberate fault for the hand-off constraints check: a written SDC that
# still reads the sign-off command's SDC library.
source /opt/signoff/sdc.tcl
