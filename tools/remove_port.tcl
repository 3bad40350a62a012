# ------------------------------------------------------------------
# remove_port.tcl    Netlist copy with one output port made a wire
# ------------------------------------------------------------------
# tclsh tools/remove_port.tcl PORT IN.v OUT.v

lassign $argv port source target
set channel [open $source]
set text [read $channel]
close $channel

# The port leaves the module's port list and its declaration becomes a wire, so the logic that
# drove it stays and nothing outside sees it.
set count [regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]+\\\]\\s*)?)$port\\s*;" $text "\\1wire\\2$port;" text]
if {$count != 1} {
    puts stderr "remove_port: no single output declaration of $port in $source"
    exit 1
}
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
regsub -all "(\\(|,)\\s*$port\\s*(,|\\))" $header {\1\2} header
regsub -all {,\s*,} $header {,} header
regsub -all {\(\s*,} $header {(} header
regsub -all {,\s*\)} $header {)} header
set text "$header[string range $text [expr {$header_end + 1}] end]"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
