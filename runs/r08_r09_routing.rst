r08 and r09: wider bank channels, bank loop, first routed database
===================================================================

r08 ran the whole flow (eight threads) with 110 um bank channels. r09 added the bank's increment-ahead-of-select
change and ran to GDS (eight threads, ``make gds WORK_HOME=build/flow_r09``). r10 ran beside them with the
solver's half-flag copies (four threads); see its record.

Global routing
--------------

With the channels at 110 um, placement left the channel logic at a density of 0.55 to 0.71 (0.60 in the
southern band), against 0.67 to 0.82 in r07. r08's global route converged with no overflow on any layer::

    Metal2   161640   74794   46.27%   0 / 0 / 0
    Metal3   378066  165600   43.80%   0 / 0 / 0
    Metal4   391948   54057   13.79%   0 / 0 / 0
    Metal5   505983  157520   31.13%   0 / 0 / 0

r09 also ended global routing with no overflow.

Bank loop
---------

r08 met setup after the tree (0.000 ns after repair), but with global-route parasitics bank 4's write value was
1.248 ns short and 640 rounds of repair did not move it. The path ran from ``s2_forward_hit`` through 1.0 ns of
fanout buffers and the 3:1 forwarding select into the prefix-AND carry and the saturation select. In r09 each
candidate is incremented from its flop ahead of the select; the bank paths left the worst list and global-route
repair ended at -0.083 ns on 39 endpoints (bank 7's write value), from -0.886 ns.

Repair buffer chains
--------------------

In r10 the placement repair strung 46 single-fanout rebuffer cells in a row on bank 2's write value, and the
post-tree repair stalled at -1.385 ns on it. The flow now removes every rebuffer cell that sits in such a chain
before and after the post-tree repair (456 cells in r10's placement, 206 in r09's), then recovers setup with
sizing alone.

Detailed routing and antennas (r09)
-----------------------------------

The first detailed route took 1,531 s on eight threads and ended with no violation: 3.40 m of wire (Metal2
0.59 m, Metal3 1.21 m, Metal4 0.42 m, Metal5 1.18 m, none above Metal5) and 309,736 vias. Global routing had
found 183 antenna violations and its repair left none; after detailed routing the checker found 33, which the
flow's repair loop then reroutes.
