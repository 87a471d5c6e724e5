# Clock wires before the tree
# The platform prices clock wires at 51 ohm/um, where M5, which the tree's
# trunks take, has 19. Estimated so, the tree came out 100 to 200 ps deeper
# than global route then read it.
set_wire_rc -clock -layer M5
