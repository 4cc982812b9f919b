# Tables of the slice's sign-off configuration
#
# Sourced by the flat timing's budget check (budgets.tcl) and by the top's
# lane budgets (flow/top/slice_budgets.tcl). Reads the array tables named
# in wanted (such as timing.port) from a TOML file, each entry as a dict.
# A line inside a wanted table that is not understood is returned as a
# problem, so that a new key or value form is never skipped silently.
namespace eval ::slice_config {
  proc value {text} {
    set text [string trim $text]
    if {[regexp {^"(.*)"$} $text -> inner]} {
      return $inner
    }
    if {[regexp {^\[(.*)\]$} $text -> inner]} {
      set values {}
      foreach item [split $inner ,] {
        set item [string trim $item]
        if {$item eq ""} continue
        lappend values [value $item]
      }
      return $values
    }
    if {[string is double -strict $text] || $text in {true false}} {
      return $text
    }
    error "unreadable value '$text'"
  }

  # Returns {tables problems}: tables is a list of {name entry}
  proc tables {file wanted} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    lappend lines {[end]}
    set tables {}
    set problems {}
    set table ""
    set entry {}
    foreach text $lines {
      set text [string trim [regsub {\s+#.*$} $text ""]]
      if {$text eq "" || [string index $text 0] eq "#"} continue
      if {[string index $text 0] eq "\["} {
        if {$table in $wanted} {
          lappend tables [list $table $entry]
        }
        set table [string trim $text {[]}]
        set entry {}
        continue
      }
      if {$table ni $wanted} continue
      if {![regexp {^(\w+)\s*=\s*(.+)$} $text -> key text_value]} {
        lappend problems "unparsed line in $file: '$text'"
        continue
      }
      if {[catch {dict set entry $key [value $text_value]} message]} {
        lappend problems "$file: $message"
      }
    }
    return [list $tables $problems]
  }
}
