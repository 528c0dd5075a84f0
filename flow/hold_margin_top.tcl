# Hold margin of the top's repairs: on the global routes and in the ECO
#
# The constraints already hold the specification's hold uncertainty of 8 ps. The flow's timer and sign-off
# both credit the clock path that launch and capture share, and their hold slacks agreed within 0.2 ps on the
# routed top (run top-15: +10.1 ps in the flow against +9.9 ps in sign-off at the fast corner). A margin of
# 2 ps is kept in hand where the lane keeps 12 ps: at 12 ps every register-to-register link without logic
# between the top's pipeline stages got a buffer, since such a link meets hold by only 3 to 5 ps
# (runs/top_hold_buffers.rst).
set hold_margin 2
set eco_hold_margin 2

# The top repairs hold first on the global routes. Repaired after the tree as well, on placement estimates, it
# took 5,523 hold buffers there and 5,052 more on the global routes, whose wires moved the same ends again;
# each stage added cells in front of the last stage's rather than one cell of the size that the end needs.
set repair_hold_after_tree 0
