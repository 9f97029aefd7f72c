source [file dirname [info script]]/read_flat.tcl
read_flat_parasitics
read_sdc $::env(FLAT_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

# PORT GROUPS
# The groups of the partition's clk_core ports and their budgets, as the
# partition's constraints give them: BUDGET_<group> = "input output" in ps.
set groups {
  control  input  {read_issue realign_req}
  register input  {reg_req reg_write reg_addr reg_wdata}
  words    output {word_valid word_data}
  markers  output {link_words link_status realign_ack}
  register output {reg_ack reg_rdata}
}
set clock [get_clocks clk_core]
set period [get_property $clock period]
set uncertainty $::env(SHARE_UNCERTAINTY_PS)
# Sign-off's extraction read up to SHARE_GAP_PS more than the flow's on these
# paths, so a share from the flow's parasitics carries that gap.
set gap [expr {[info exists ::env(SHARE_GAP_PS)] ? $::env(SHARE_GAP_PS) : 0}]
set failed 0

# MEAN ARRIVAL
# The mean arrival of clk_core at each partition's registers, rising edge,
# as the partition's own budgets count from it.
foreach pin [all_registers -clock_pins -clock clk_core] {
  if {[regexp {^(u_partition_\d)/} [get_full_name $pin] -> instance]} {
    lappend arrivals($instance) [get_property $pin arrival_max_rise]
  }
}
foreach instance [lsort [array names arrivals]] {
  set values $arrivals($instance)
  set mean($instance) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "note: %s clk_core mean arrival %.1f ps over %d registers" $instance $mean($instance) [llength $values]]
}
if {[array size mean] != 4} {
  puts "no clk_core registers found in the four partitions"
  exit 1
}

# SHARES
# An input's share is its arrival at the partition's port buffer after the
# mean arrival. An output's share is what the top takes of the cycle after
# the partition's port buffer: the period less the uncertainty, the slack and
# the buffer's time after the mean arrival. Both measure at the buffer, a
# few ps inside the pin, so they err on the long side.
proc boundary_pins {instance port direction} {
  set result {}
  foreach net [get_nets -quiet $instance/$port] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || ![string match $instance/* [get_full_name $pin]]} {
        continue
      }
      set pin_direction [get_property $pin direction]
      if {($direction eq "input" && $pin_direction eq "input") ||
          ($direction eq "output" && $pin_direction eq "output")} {
        lappend result $pin
      }
    }
  }
  return $result
}

foreach {group direction ports} $groups {
  set worst ""
  set worst_pin ""
  foreach instance [lsort [array names mean]] {
    foreach port $ports {
      set nets [get_nets -quiet $instance/$port]
      if {[llength $nets] == 0} {
        set nets [get_nets -quiet $instance/$port\[*\]]
      }
      foreach net $nets {
        set name [string range [get_full_name $net] [string length $instance/] end]
        foreach pin [boundary_pins $instance $name $direction] {
          set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
          if {$direction eq "input"} {
            set share [expr {$arrival - $mean($instance)}]
          } else {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack > 1e6} {
              continue
            }
            set share [expr {$period - $uncertainty - $slack - ($arrival - $mean($instance))}]
          }
          if {$worst eq "" || $share > $worst} {
            set worst $share
            set worst_pin [get_full_name $pin]
          }
        }
      }
    }
  }
  if {$worst eq ""} {
    puts "SHARE MISS: no timed pin in group $group $direction"
    set failed 1
    continue
  }
  set label "${group}_$direction"
  set budget ""
  if {[info exists ::env(BUDGET_$label)]} {
    set budget $::env(BUDGET_$label)
  }
  set judged [expr {$worst + $gap}]
  puts [format "FIGURE top_share_%s_ps %.1f (%s%s%s)" $label $worst $worst_pin \
    [expr {$gap ? [format ", %.1f with the gap of %s ps" $judged $gap] : ""}] \
    [expr {$budget eq "" ? "" : ", budget $budget"}]]
  if {$budget ne "" && $judged > $budget} {
    puts [format "SHARE MISS: %s takes %.1f ps of the top, over the partition's budget of %s ps" $label $judged $budget]
    set failed 1
  }
}

if {$failed} {
  puts "PORT SHARES FAIL"
  exit 1
}
puts "PORT SHARES PASS"
