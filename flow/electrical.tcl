# ELECTRICAL MISSES ON THE EXTRACTION
# Procedures of the fifth ECO round (flow/eco5.tcl), in a file of their own,
# so that the earlier rounds, whose databases are reused by content digest,
# do not depend on them.
#
# The electrical repair of the first round (repair_design) can leave a pin
# over its Liberty limit on the extracted routing; why was not traced
# (design review P40). Route 21's routed database had one, and the first
# four rounds left it:
# u_sample_store/u_bank2/u_macro/A_ADDR[4] at 0.671 ns against the SRAM's
# 0.595 ns, driven by a sg13g2_buf_2 north of the macro whose net runs
# round the macro's east end to the pin on its south edge (757 um,
# 0.155 pF). These procedures read the misses from the timing report on the
# parasitics loaded, and size up the drivers.
#
# Returns a list of {kind pin limit value}, kind slew or capacitance, over
# every corner. Each line of the report must be read, or the procedure
# stops.
proc eco_electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set misses {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line]} continue
    if {$line eq "max slew"} {
      set kind slew
    } elseif {$line eq "max capacitance"} {
      set kind capacitance
    } elseif {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
      continue
    } elseif {$kind ne "" && [regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      lappend misses [list $kind $pin $limit $value]
    } else {
      error "cannot read the electrical report line '$line'"
    }
  }
  return $misses
}

# The driving cell of each missed pin's net takes the next larger size of
# its own family, until no miss is left on that net and each missed slew
# is at most (1 - margin) of its limit, all judged on the parasitics
# loaded. The stage stops if the largest size is not enough. Returns the
# names of the cells resized.
proc eco_size_drivers {misses margin} {
  set resized {}
  set nets {}
  foreach miss $misses {
    lassign $miss kind pin
    set net [get_nets -of_objects [get_pins $pin]]
    dict set nets [get_full_name $net] 1
  }
  foreach name [dict keys $nets] {
    set drivers [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "net $name has [llength $drivers] drivers, not one"
    }
    set inst [get_cells -of_objects $drivers]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regexp {^(.+)_(\d+)$} $master -> family size]} {
      error "cell $inst_name ($master) has no size in its name"
    }
    set larger {}
    foreach cell [get_lib_cells */${family}_*] {
      set cell_name [get_name $cell]
      if {[regexp "^${family}_(\\d+)\$" $cell_name -> other] && $other > $size
          && ![get_property $cell dont_use]} {
        lappend larger [list $other $cell_name]
      }
    }
    set fixed 0
    foreach entry [lsort -integer -index 0 $larger] {
      lassign $entry other cell_name
      replace_cell $inst_name $cell_name
      set left 0
      set pins [get_pins -of_objects [get_nets $name]]
      set pin_names {}
      foreach pin $pins {
        dict set pin_names [get_full_name $pin] 1
      }
      foreach miss [eco_electrical_misses] {
        lassign $miss kind pin limit value
        if {[dict exists $pin_names $pin]} {
          incr left
        }
      }
      foreach miss $misses {
        lassign $miss kind pin limit value
        if {$kind eq "slew" && [dict exists $pin_names $pin]
            && [get_property [get_pins $pin] slew_max] > (1.0 - $margin) * $limit} {
          incr left
        }
      }
      if {!$left} {
        puts [format "electrical: %s %s -> %s" $inst_name $master $cell_name]
        lappend resized $inst_name
        set fixed 1
        break
      }
    }
    if {!$fixed} {
      error "no size of $family clears the electrical misses of net $name"
    }
  }
  return $resized
}
