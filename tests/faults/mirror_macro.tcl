# Deliberate test bug: the memory of bank 1 in the placed partition is
# mirrored, so its pins face away from its channel.
set path build/ctr_part/placed.def
set channel [open $path]
set text [read $channel]
close $channel

set pattern {(g_bank\\\[1\\\]\.u_bank\.u_sram\.g_wide\.u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) N ;}
if {[regsub $pattern $text {\1 FN ;} text] != 1} {
  error "memory of bank 1 not found in $path"
}

set channel [open $path w]
puts -nonewline $channel $text
close $channel
