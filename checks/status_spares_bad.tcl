# Bad copy of a layout with the STATUS change: an unlisted spare wired into a new net, and a
# listed spare pin moved back to its cluster's tie (STATUS_BAD_DB, STATUS_BAD_EXPECTED out)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set listed {}
set channel [open $::env(STATUS_LIST) r]
while {[gets $channel line] >= 0} {
    lassign $line name pin net
    if {[string match spare_* $name]} {
        lappend listed [list $name $pin $net]
    }
}
close $channel

# the XOR2 of the first listed cluster, which the change leaves unused, joins a new net
lassign [lindex $listed 0] name pin net
set cluster [lindex [split $name _] 1]
set spare [$block findInst spare_${cluster}_xor2_0]
set iterm [$spare findITerm A]
$spare setDoNotTouch 0
$iterm disconnect
$iterm connect [$block findNet $net]
$spare setDoNotTouch 1
set expected [list "spare_${cluster}_xor2_0/A is on $net, not a tie of cluster $cluster"]

# the first listed input pin goes back to the tie of its cluster
foreach entry $listed {
    lassign $entry name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm isInputSignal] && ![string match *_flop_* $name]} {
        set cluster [lindex [split $name _] 1]
        set tie [$block findNet spare_${cluster}_low]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tie
        [$iterm getInst] setDoNotTouch 1
        lappend expected "$name/$pin is on spare_${cluster}_low, not on $net as listed"
        break
    }
}

write_db $::env(STATUS_BAD_DB)
set channel [open $::env(STATUS_BAD_EXPECTED) w]
puts $channel [join $expected \n]
close $channel
puts "status spares bad: [join $expected {; }]"
