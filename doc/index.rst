Nakara-CIR
==========

Nakara-CIR is the channel impulse response accumulator of the UWB anchor radio chip. Its documents are:

- `Specification <specification.html>`_, the design with its floorplan, clocking and verification plan
- `Interface <interface.html>`_, the ports, registers and results
- `Design review <design_review.html>`_, the review findings with their fixes and tests
