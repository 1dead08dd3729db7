# Picture session

# Leave on any error, because the offscreen window would otherwise wait for input for ever
if {[catch {source flow/image.tcl} message]} {
  puts "image: $message"
  exit 1
}
exit
