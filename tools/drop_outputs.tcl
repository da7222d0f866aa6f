# copies a flat netlist with the named outputs of the top turned into inner wires
lassign $argv from to
set names [lrange $argv 2 end]

set file [open $from]
set text [read $file]
close $file

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
foreach name $names {
    regsub -all "(\[(,\]\\s*)\\\\?$name\\s*,\\s*" $header {\1} header
    regsub -all ",\\s*\\\\?$name\\s*\\)" $header ")" header
    regsub -all "(?n)^(\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?\\\\?$name\\s*;)" $text {\1wire\2} text
}
set text $header[string range $text $header_end+1 end]

set file [open $to w]
puts -nonewline $file $text
close $file
