# Setup slack, arrival and required time of every register's data pin at the slow corner, with
# the level's constraints (on-chip variation and uncertainty) and extracted wires: the spread of
# path depths from which the plan's spare-cell pitch is derived.
#
# Use (from the project's root, with the level's settings in the environment as a stage has them):
#   DB=build/LEVEL/FINAL.odb SPEF=SLOW.spef OUT=FILE STAGE=path_slack LEVEL=... BUILD_DIR=... \
#     TOP=... MACROS=... SDC=... [BLOCK_LEFS=... BLOCK_LIBS_SLOW=...] $(PNR_RUN) flow/spares/path_slack.tcl
# ($(PNR_RUN) as tools/tools.mk gives it, the place-and-route tool)
# OUT gets one line per data pin: pin, slack, arrival, required (ns).

source flow/common/stage.tcl
set corners slow
read_views
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
set out [open $::env(OUT) w]
set count 0
foreach pin [get_pins -hierarchical */D] {
  set inst [get_cells -of_objects $pin]
  if { ![get_property $inst is_sequential] } {
    continue
  }
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    puts $out "[get_full_name $pin] [get_property $path slack] [get_property $path arrival] [get_property $path required]"
    incr count
  }
}
close $out
if { $count == 0 } {
  error "no register data pins timed"
}
puts "$count data pins"
