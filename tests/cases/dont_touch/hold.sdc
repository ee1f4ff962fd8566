# Dont-touch net of the replay test

if {[info commands set_dont_touch] ne ""} {
  set_dont_touch [get_nets bus_clk]
}
