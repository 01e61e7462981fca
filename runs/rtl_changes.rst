RTL changes in the first full pass
==================================

These are the RTL changes made after the trial netlist, each with the report
that called for it. The partition's RTL did not change, so its synthesized
netlist stayed the same.

Partition scan ports reach the top's ports
------------------------------------------

The trial netlist tied each partition's ``scan_in`` to 0 and left its
``scan_out`` unread, so the 24 partition chains could not be shifted from the
top's pins. ``hht`` now connects ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` to ``u_stage(k+1)``, and the top's own chains (bits 24
to 27) read 0 until they are stitched after placement. Functional behaviour
is unchanged, because both ends are scan ports that only the stitched layout
drives.

CRC matrix kept flat
--------------------

Icarus 13 stops on the ingress unit's CRC matrix, so the four-state RTL
simulation could not be compiled::

   rtl/hht_ingress.sv:38: sorry: packed array parameters are not supported yet.

The matrix is now one flat parameter, row ``i`` at bits
``i*DESC_KEY_BITS`` and up, and each digest bit selects its row by an indexed
part select. The constant and the logic it gives are the same.
