# Input time stage whose slot control read enable ignores the odd slot (held high while the stage runs)
s/^  assign control_read_enable = control_go & ~control_address\[0\];$/  assign control_read_enable = control_go;/
