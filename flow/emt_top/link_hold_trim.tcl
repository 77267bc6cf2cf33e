# Hold buffers on the link input paths, taken back to the hold margin after each hold repair.
#
# A link input's budgets count from a register clocked near the mean arrival, and OpenSTA gives that reference no
# pessimism credit against the input register's clock, so the derates on the shared tree cost a link input both
# setup at SS and hold at FF. The n and s input registers stand at the spine's ends, where that costs the most, and
# there the hold repair strings eight or more buffers between pin and register. In run 035g it left up to 69 ps of
# hold at FF against its 15 ps margin on link_n_in_data[47], whose setup it took to -81.6 ps after the tree.
#
# For each link input whose path to its register has less setup slack than the target, this removes the repair's
# buffers on that path, one at a time, while the path's hold slack, less that buffer's delay at the fast corner,
# stays at the hold margin or above.
# Only buffers that the hold repair inserted (named hold*) on the path from the pin to its register are taken, and
# the timing is read again after each removal. Removing a buffer makes no overlap, so no legalization follows.

proc ::link_hold_buffers {port} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -corner fast]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set buffers {}
  set previous_arrival ""
  set previous_instance ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance ""
    if {[get_cells -quiet -of_objects $pin] ne ""} {
      set instance [get_full_name [get_cells -of_objects $pin]]
    }
    # the delay of a buffer counts from its input pin to the next cell's input pin, wire included
    if {$previous_instance ne "" && $instance ne $previous_instance && [string match hold* $previous_instance]} {
      lappend buffers [list $previous_instance [expr {$arrival - $previous_arrival}]]
    }
    if {$instance ne $previous_instance} {
      set previous_instance $instance
      set previous_arrival $arrival
    }
  }
  return [list [get_property $path slack] $buffers]
}

proc ::trim_link_hold {margin setup_target} {
  set removed 0
  set ports 0
  set inputs [get_ports -quiet link_*_in_*]
  if {![llength $inputs]} {
    error "link hold trim: no link input ports"
  }
  foreach port $inputs {
    set name [get_full_name $port]
    set touched 0
    while {1} {
      set setup_paths [find_timing_paths -from $port -path_delay max]
      if {![llength $setup_paths] || [get_property [lindex $setup_paths 0] slack] >= $setup_target} {
        break
      }
      set hold [::link_hold_buffers $name]
      if {![llength $hold]} {
        break
      }
      lassign $hold hold_slack buffers
      # the buffer with the smallest delay at the fast corner goes first
      set best ""
      foreach entry [lsort -real -index 1 $buffers] {
        if {$hold_slack - [lindex $entry 1] >= $margin} {
          set best [lindex $entry 0]
          break
        }
      }
      if {$best eq ""} {
        break
      }
      # remove_buffers strips every buffer when it gets no instance, so the name is checked first
      if {[get_cells -quiet $best] eq ""} {
        error "link hold trim: no cell $best"
      }
      remove_buffers [list $best]
      incr removed
      set touched 1
    }
    incr ports $touched
  }
  puts "link hold trim: removed $removed hold buffers on $ports link input paths, hold margin $margin ps, setup target $setup_target ps"
}
