# SRAM placement of the frozen slice, its COMPONENTS entries for the SRAMs only
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ambr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106272 144720 ) ;
COMPONENTS 7 ;
    - u_bqm.g_bank\[0\].u_ram.u_ram fakeram_256x64 + FIXED ( 1100 29040 ) FN ;
    - u_bqm.g_bank\[1\].u_ram.u_ram fakeram_256x64 + FIXED ( 1100 72000 ) FN ;
    - u_bucket.u_ram.u_ram fakeram7_128x64 + FIXED ( 1100 6480 ) FN ;
    - u_dstore.g_bank\[0\].u_ram.u_ram fakeregfile_128x64 + FIXED ( 81948 6480 ) N ;
    - u_dstore.g_bank\[1\].u_ram.u_ram fakeregfile_128x64 + FIXED ( 96828 6480 ) N ;
    - u_dstore.g_bank\[2\].u_ram.u_ram fakeregfile_128x64 + FIXED ( 81948 41040 ) N ;
    - u_dstore.g_bank\[3\].u_ram.u_ram fakeregfile_128x64 + FIXED ( 96828 41040 ) N ;
END COMPONENTS
END DESIGN
