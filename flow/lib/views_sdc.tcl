source flow/lib/common.tcl

# final database at every corner
set source $::env(VIEW_SOURCE)
load_stage $source {slow typical fast}
foreach corner {slow typical fast} {
  read_spef -corner $corner [file rootname $source].$corner_files($corner).spef
}

# the SDC is read on the built tree and written back, so that the reference pin is the register
# nearest the mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/$design/$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $::env(VIEW_FILE)
