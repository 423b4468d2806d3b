kingsnake-csi
=============

.. toctree::
   :maxdepth: 2

   coax_format
   specification
   decode
   output
   field_store
   csi2_port
   interface
   board_test
   clocks_resets
   crossings
   io_timing
   floorplan
   quality
   verification
   design_review
   release_notes
