# The functional core clock period, in ps, of the speed grade that the Tcl or
# environment variable GRADE names, from constraints/grades.toml; with no
# grade named, the released 1.4 GHz design's 714 ps. Both levels' constraints
# read it from the project's root, as they read the design package.
proc core_clock_period {} {
  set grade ""
  if {[info exists ::GRADE]} {
    set grade $::GRADE
  } elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
  }
  if {$grade eq ""} {
    return 714
  }
  set file [open constraints/grades.toml]
  set text [read $file]
  close $file
  set period ""
  set table ""
  foreach line [split $text \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[(.*)\]$} $line -> table]} {
      continue
    }
    if {$table eq "grade.$grade" && [regexp {^clk_period_ps\s*=\s*(\d+)$} $line -> value]} {
      set period $value
    } elseif {$table eq "grade.$grade"} {
      error "grade.tcl: unread line in \[grade.$grade\]: $line"
    }
  }
  if {$period eq ""} {
    error "grade.tcl: constraints/grades.toml sets no clk_period_ps for grade $grade"
  }
  return $period
}
