lassign $argv source port target

set file [open $source]
set text [read $file]
close $file

# the port leaves the top's header and its declaration becomes a wire
set top [string first "module " $text]
set header_end [string first ");" $text $top]
set header [string range $text $top $header_end]
set count [regsub -all "\\s*,?\\s*\\m$port\\M\\s*(?=,|\\))" $header "" header]
regsub {\(\s*,} $header "(" header
if {$count != 1} {
    puts stderr "drop_output: $port is not in the header of the first module of $source"
    exit 1
}
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub "\\moutput(?:\\s+wire)?(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
    puts stderr "drop_output: no output declaration of $port in $source"
    exit 1
}

set file [open $target w]
puts -nonewline $file "[string range $text 0 [expr {$top - 1}]]$header$body"
close $file
