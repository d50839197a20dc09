# Repeaters on nets that the constraints hold constant
# Repair sees neither the slew of a held net nor a reason to keep buffers on
# it, so such a net gets a chain built here and kept from repair. Each stop is
# {load pins, location in um}, from the far end back to the driver. A stop's
# buffer drives its own loads and the previous stop's buffer.
proc held_net_repeaters {cell name stops} {
  set previous {}
  set buffers {}
  foreach stop $stops {
    lassign $stop pins location
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [concat $pins $previous]] \
      -location $location -buffer_name $name -net_name $name]
    lappend buffers $buffer
    set previous [list [get_full_name $buffer]/A]
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
}
