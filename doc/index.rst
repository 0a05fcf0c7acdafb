Nunatak-FW documents
====================

Nunatak-FW is the stateful firewall lookup block of an automotive central
gateway, built in IHP SG13G2 at 117.5 MHz. Its documents are:

- `Specification <specification.html>`_: the design, its pipeline,
  floorplan, clocking and budgets.
- `Interface <interface.html>`_: ports, formats, registers, the TAP and
  the outcome wherever requests meet.
- `Models <models.html>`_: the protocol models of the connection tracker
  and what they check.
- `Design review <design_review.html>`_: the review findings and the tests
  that close them.
- `Test description <test_description.html>`_: scan, BIST and the SRAM pin
  pattern for production test.
- `Integration <integration.html>`_: notes for the chip top.
