# PORT BUFFERS
# Timing repair takes out port buffers where the logic can drive the pin itself. A port whose
# net meets any cell but a buffer or inverter gets its buffer back here. The buffers and
# inverters that a port meets are kept from then on, since a later repair could otherwise
# take them out and leave the port on logic.
set port_buffers {}
set inserted 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[sta::sta_to_db_port $port] getNet]
  set bare 0
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend cells [$inst getName]
    } else {
      set bare 1
    }
  }
  if {!$bare} {
    lappend port_buffers {*}[get_cells $cells]
    continue
  }
  set name [string map {\[ _ \] _} [get_full_name $port]]
  if {[get_property $port direction] eq "input"} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
      -buffer_name port_${name} -net_name port_${name}]
  } else {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $port \
      -buffer_name port_${name} -net_name port_${name}]
  }
  lappend port_buffers $buffer
  incr inserted
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
puts "port buffers put back: $inserted, kept: [llength $port_buffers]"
