lassign $argv mode input name output

set file [open $input]
set lines [split [read $file] \n]
close $file
set damaged 0

switch $mode {
  flip-pin {
    # The pin's shapes are mirrored about the middle of the block in y, which
    # puts a north pin on the south edge.
    foreach line $lines {
      if { [regexp {^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;} $line -> height] } {
        break
      }
    }
    set inside 0
    set index 0
    foreach line $lines {
      if { [regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin] } {
        set inside [expr { $pin eq $name }]
      } elseif { $inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] } {
        lset lines $index [format "%sRECT  %s %.3f %s %.3f ;" $indent $x1 [expr { $height - $y2 }] $x2 [expr { $height - $y1 }]]
        incr damaged
      }
      incr index
    }
  }
  shift-setup {
    # The rise constraint of the pin's first setup arc is made 30 ps larger.
    set state search
    set index 0
    foreach line $lines {
      if { $state eq "search" && [string trim $line] eq "pin(\"$name\") \{" } {
        set state pin
      } elseif { $state eq "pin" && [regexp {timing_type : setup_rising;} $line] } {
        set state arc
      } elseif { $state eq "arc" && [regexp {rise_constraint} $line] } {
        set state table
      } elseif { $state eq "table" && [regexp {^(\s*)values\("(\S+)"\);} $line -> indent value] } {
        lset lines $index [format "%svalues(\"%.5f\");" $indent [expr { $value + 30.0 }]]
        incr damaged
        break
      }
      incr index
    }
  }
  shift-combinational {
    # Every cell rise value of the pin's first combinational arc is made 30 ps
    # larger.
    set state search
    set index 0
    foreach line $lines {
      if { $state eq "search" && [string trim $line] eq "pin(\"$name\") \{" } {
        set state pin
      } elseif { $state ne "search" && [regexp {^\s*pin\(} $line] } {
        break
      } elseif { $state eq "pin" && [regexp {timing_type : combinational;} $line] } {
        set state arc
      } elseif { $state eq "arc" && [regexp {cell_rise} $line] } {
        set state table
      } elseif { $state eq "table" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent row] } {
        set shifted {}
        foreach value [split $row ,] {
          lappend shifted [format %.5f [expr { [string trim $value] + 30.0 }]]
        }
        lset lines $index [format "%svalues(\"%s\");" $indent [join $shifted ,]]
        incr damaged
        break
      }
      incr index
    }
  }
  default {
    error "unknown damage $mode"
  }
}

if { $damaged == 0 } {
  error "$input: nothing of $name to damage"
}
set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
puts "damaged: $mode $name in [file tail $output], $damaged lines"
