# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database, one SPEF per corner
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# this session writes nothing but the SPEF files.
source flow/stages/kit.tcl
set source $::env(EXTRACT_SOURCE)
read_db $build/$source.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

# The kit has one set of extraction rules, so every corner gets the same
# parasitics
# The SPEF's date line is written empty: stages that read a SPEF are keyed
# on its content, and the date made every new extraction new content, so
# that an extraction made again for a newer script date ran the stages
# after it again on the same parasitics (partition run record 15).
foreach corner {slow typical fast} {
  set spef $build/$source.$corner.spef
  write_spef $spef
  exec sed -i {1,20s/^\*DATE .*/*DATE ""/} $spef
}
