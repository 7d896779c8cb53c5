set_wire_rc -clock -layer M5
