# The [frozen] table of the slot-order revision's sign-off. make
# slot-order-frozen writes it again from the ECO's run (generator:
# eco/slot_recovery/frozen_except.py), which adds every v1.2 cell that the
# ECO removed or moved under except; no ECO run has written it yet, so its
# except list is empty and the sign-off's frozen check cannot pass on an ECO
# database until it has.
[frozen]
start = "build/flow/results/ihp-sg13g2/crombec/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on v1.2's signed-off database (eco/slot_recovery and eco/slot_order): the gates whose logic changed are removed and replaced, decap and filler cells round the new cells and their antenna diodes are taken out and placed again where free"
except = [
]
