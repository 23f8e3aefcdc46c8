lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# port list of the first module
regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list_range
set names [lmap name [split [string range $text {*}$list_range] ,] { string trim $name }]
set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
set text [string replace $text {*}$list_range "[join $kept ",\n    "]"]

# declarations become wires
foreach port $ports {
  if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]} {
    error "$source has no output $port"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
