# Router report checks

# Give the text of a file
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Give the markers of a router report whose sources are fixed macros alone
proc macro_only_markers {report} {
  if {![file exists $report]} {
    return {}
  }
  set block [ord::get_db_block]
  set markers {}
  set kind ""
  foreach line [split [read_text $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> found]} {
      set kind $found
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set macros {}
      foreach source $sources {
        if {![regexp {^inst:(.*)$} $source -> name]} {
          set macros {}
          break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]
            || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
          set macros {}
          break
        }
        lappend macros $name
      }
      if {[llength $macros] > 0} {
        lappend markers "$kind, [join $macros { and }]"
      }
    }
  }
  return $markers
}

# Give the signal nets named in a router report
proc marker_nets {report} {
  set nets {}
  foreach line [split [read_text $report] "\n"] {
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  return $nets
}
