# deliberately wrong slice floorplan, which flow/check/floorplan.tcl must fail:
# one staging bank in R0 with a row and a cell in its keep-out, SLVT over a quarter,
# a plain flop beside a scan flop, a broken chain, pins on the wrong edges and no straps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN umber_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124416 103680 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 5400 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 5670 FS DO 2264 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 49950 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 102330 FS DO 2264 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_staging.bank0 fakeram_256x128 + PLACED ( 1080 16200 ) N ;
- u_dispatch.drive BUFx2_ASAP7_75t_SL + PLACED ( 17820 49950 ) N ;
- u_ingest.count DFFHQNx1_ASAP7_75t_R + PLACED ( 60480 5400 ) N ;
- u_ingest.first SDFHx1_ASAP7_75t_R + PLACED ( 60480 5670 ) FS ;
END COMPONENTS

PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 60048 103680 ) N ;
- ch_data[0] + NET ch_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 30048 103680 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 124416 5232 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 124416 6192 ) N ;
END PINS

NETS 5 ;
- core_clk ( PIN core_clk ) ( u_ingest.count CLK ) ( u_ingest.first CLK ) ;
- ch_data[0] ( PIN ch_data[0] ) ( u_dispatch.drive A ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_ingest.first SI ) ;
- chain_end ( u_ingest.first QN ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_ingest.count QN ) ;
END NETS

END DESIGN
