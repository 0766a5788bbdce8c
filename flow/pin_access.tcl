# pin access at one thread
# OpenROAD's pin access gives a different access point to a pin now and then when it runs on several threads. In
# seven runs of the global route stage on one placed database, at eight threads, the pins of one XOR2x2 took one of
# two access points, independently of the processors visible and of address randomisation, and the global route and
# everything after it followed (run record *Power, drop and a repeatable build*). At one thread it repeated. Here
# pin access runs alone at one thread, while the rest of each stage keeps the flow's thread count:
# - pin_access runs at one thread;
# - detailed_route first runs pin_access at one thread and then routes with -no_pin_access, on those access points.
# A stage's hook sources this file, so the procedures are named in the global namespace.
if {[info procs ::pin_access_threaded] eq ""} {
  rename ::pin_access ::pin_access_threaded
  proc ::pin_access {args} {
    set threads [thread_count]
    set_thread_count 1
    set status [catch {::pin_access_threaded {*}$args} result options]
    set_thread_count $threads
    utl::info FLW 786 "pin access ran at one thread, the stage goes on at $threads"
    return -options $options $result
  }
}
if {[info procs ::detailed_route_threaded] eq ""} {
  rename ::detailed_route ::detailed_route_threaded
  proc ::detailed_route {args} {
    if {"-no_pin_access" ni $args} {
      ::pin_access
      lappend args -no_pin_access
    }
    return [::detailed_route_threaded {*}$args]
  }
}
