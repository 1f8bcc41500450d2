# PLACED DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_RC)

# ESTIMATE
# Stands in for extracted parasitics while a level has no routed layout. Figures timed on it are never a pass.
estimate_parasitics -placement -spef_file $::env(SPEF)
