Valaam-RSP documents
====================

Valaam-RSP is the receive scatter-placement engine of a 400G RDMA NIC, built in ASAP7 as four lane
partitions under one top level. You will find its specification and notes in these documents.

================================= ==========================================================================
Document                          Contents
================================= ==========================================================================
`Valaam-RSP plan`_                the design, pipeline, clocking, floorplan, budgets and verification plan
`Valaam-RSP interfaces`_          what is seen at the ports and registers of the top and the lane
`Valaam-RSP design review`_       the cases that the plan was checked against, their fixes and tests
`Valaam-RSP integration notes`_   clocks, resets, scan, power, pins and hand-off views for chip integration
================================= ==========================================================================

.. _Valaam-RSP plan: plan.rst
.. _Valaam-RSP interfaces: interface.rst
.. _Valaam-RSP design review: design_review.rst
.. _Valaam-RSP integration notes: integration.rst
