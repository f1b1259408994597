Release 1.1, interface: the register map's STATUS row and the ingress text for ERROR_SEEN, and
the same-cycle rule for its clear.

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -138,7 +138,10 @@
 Packets of up to 128 beats (2,048 bytes) pass whole. A longer packet is cut.
 Its 128th beat is taken as the last beat with the error flag set and 16 valid
 bytes, and its further beats up to ``in_eop`` are accepted, credited and
-dropped. ``STATUS.TS_DECREASE`` is set when a packet's ``in_ts`` is lower
+dropped. ``STATUS.ERROR_SEEN`` (release 1.1) is set when the ingress takes a packet's last
+beat with the error flag, from ``in_error`` or from the cut. The dropped beats
+of a cut packet do not set it, nor does ``in_error`` on a beat without
+``in_eop``. ``STATUS.TS_DECREASE`` is set when a packet's ``in_ts`` is lower
 (unsigned) than the previous packet's. The first packet after ``core_rst_n`` is
 not compared. A sender that breaks the framing (a beat outside a packet,
 ``in_sop`` inside one) gets no defined outcome.
@@ -265,15 +268,16 @@
 Every register lives in the core domain and takes its reset value at
 ``core_rst_n``. ``hresetn`` leaves the registers as they are.
 
-This map is release 1.0's. Release 1.1 adds ``STATUS`` bit 1, ``ERROR_SEEN``, by
-a functional ECO on release 1.0's layout; its rows are in the patch set
-``eco/03_interface.patch``, and in release 1.0 the bit reads 0.
+This map is release 1.1's: release 1.0's map with ``STATUS`` bit 1,
+``ERROR_SEEN``, added by a functional ECO on release 1.0's layout. In release
+1.0 the bit reads 0.
 
 ==============  ===================  ======  ===============  ==========================================================
 Address         Name                 Access  Reset            Content
 ==============  ===================  ======  ===============  ==========================================================
 0x000           CONTROL              RW      0x00000001       bit 0 ENABLE, grant ingress credits
-0x004           STATUS               RW1C    0x00000000       bit 0 TS_DECREASE, sticky, written 1 clears it
+0x004           STATUS               RW1C    0x00000000       bit 0 TS_DECREASE and bit 1 ERROR_SEEN, each sticky
+                                                              and cleared by writing 1 to it
 0x008           HASH_SEED            RW      0xFFFFFFFF       CRC-32C initial value
 0x00C           MARKER_INTERVAL      RW      0x00000000       core cycles between markers, 0 stops them
 0x010           TABLE_ENTRIES        RO      parameter        table size (0x80 as built)
@@ -526,6 +530,7 @@
 ``MARKER_INTERVAL`` written with a marker pending   Markers already made are still sent. The interval restarts at
                                                     the write, and 0 stops new markers.
 W1C of ``TS_DECREASE`` and a new decrease           In one core cycle the bit stays set.
+W1C of ``ERROR_SEEN`` and a new errored last beat   In one core cycle the bit stays set.
 ``PKT_COUNT`` read while it increments              The count before that cycle's increment. At the ports, any
                                                     value between the counts at the start and end of the access.
 ``DROP_COUNT`` read while it increments             As for ``PKT_COUNT``.
