# the cell that drives eq_valid takes a constant input, so eq_valid stops toggling
/ (\.A([^)]*),$/{
N
/\n *\.[XY](eq_valid));/s/(\.A([^)]*),/(.A(1'b0),/
}
