# =============================================================================
# cell_models.tcl  Kit cell models for every Vt, as run-time copies
# =============================================================================

# The kit models only the RVT cells. The LVT and SLVT cells have the same
# function, so each model file is copied with the cell names renamed, and the
# table primitives, which every file repeats, are written once.
lassign $argv model_dir out_dir
file mkdir $out_dir

set primitives [dict create]
set cells ""
# Physical cells come from the kit's empty modules.
foreach path [concat [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v]] [list $model_dir/empty.v]] {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set rest ""
  set start 0
  while {[set first [string first "primitive " $text $start]] >= 0} {
    set last [expr {[string first "endprimitive" $text $first] + [string length "endprimitive"]}]
    set block [string range $text $first [expr {$last - 1}]]
    regexp {primitive\s+(\w+)} $block -> name
    dict set primitives $name $block
    append rest [string range $text $start [expr {$first - 1}]]
    set start $last
  }
  set text "$rest[string range $text $start end]"
  append cells $text \n
}
if {[dict size $primitives] == 0 || $cells eq ""} {
  puts stderr "cell_models: no models found in $model_dir"
  exit 1
}

set channel [open $out_dir/primitives.v w]
puts $channel "`timescale 1ns/10ps"
dict for {name block} $primitives {
  puts $channel $block
}
close $channel

foreach vt {R L SL} {
  set channel [open $out_dir/cells_$vt.v w]
  puts $channel [regsub -all {_ASAP7_75t_R\M} $cells "_ASAP7_75t_$vt"]
  close $channel
}
puts "cell_models: [dict size $primitives] primitives, cells for R, L and SL in $out_dir"
