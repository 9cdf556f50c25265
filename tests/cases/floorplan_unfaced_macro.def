# deliberate fault: a copy of the placed floorplan reduced to its outline and macros, with the macro at the east end of the first bucket pair turned FN, so that its pins face away from the channel
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209520 130950 ) ;
COMPONENTS 21 ;
    - g_bucket\[0\].u_bucket.g_bucket_store.u_store.g_slice\[0\].u_macro fakeregfile_128x64 + FIXED ( 44982 71280 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bucket\[0\].u_bucket.g_bucket_store.u_store.g_slice\[1\].u_macro fakeregfile_128x64 + FIXED ( 58752 71280 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bucket\[0\].u_bucket.g_bucket_store.u_store.g_slice\[2\].u_macro fakeregfile_128x64 + FIXED ( 71442 71280 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bucket\[1\].u_bucket.g_bucket_store.u_store.g_slice\[0\].u_macro fakeregfile_128x64 + FIXED ( 85212 71280 ) N + HALO 1080 1080 1080 1080 ;
    - g_bucket\[1\].u_bucket.g_bucket_store.u_store.g_slice\[1\].u_macro fakeregfile_128x64 + FIXED ( 97902 71280 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bucket\[1\].u_bucket.g_bucket_store.u_store.g_slice\[2\].u_macro fakeregfile_128x64 + FIXED ( 111672 71280 ) N + HALO 1080 1080 1080 1080 ;
    - g_bucket\[2\].u_bucket.g_bucket_store.u_store.g_slice\[0\].u_macro fakeregfile_128x64 + FIXED ( 124362 71280 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bucket\[2\].u_bucket.g_bucket_store.u_store.g_slice\[1\].u_macro fakeregfile_128x64 + FIXED ( 138132 71280 ) N + HALO 1080 1080 1080 1080 ;
    - g_bucket\[2\].u_bucket.g_bucket_store.u_store.g_slice\[2\].u_macro fakeregfile_128x64 + FIXED ( 156222 71280 ) N + HALO 1080 1080 1080 1080 ;
    - g_queue\[0\].u_queue.g_queue_store.u_store.g_slice\[0\].u_macro fakeregfile_64x64 + FIXED ( 27594 21600 ) FN + HALO 1080 1080 1080 1080 ;
    - g_queue\[0\].u_queue.g_queue_store.u_store.g_slice\[1\].u_macro fakeregfile_64x64 + FIXED ( 41364 21600 ) N + HALO 1080 1080 1080 1080 ;
    - g_queue\[0\].u_queue.g_queue_store.u_store.g_slice\[2\].u_macro fakeregfile_64x64 + FIXED ( 54054 21600 ) FN + HALO 1080 1080 1080 1080 ;
    - g_queue\[1\].u_queue.g_queue_store.u_store.g_slice\[0\].u_macro fakeregfile_64x64 + FIXED ( 67824 21600 ) N + HALO 1080 1080 1080 1080 ;
    - g_queue\[1\].u_queue.g_queue_store.u_store.g_slice\[1\].u_macro fakeregfile_64x64 + FIXED ( 80514 21600 ) FN + HALO 1080 1080 1080 1080 ;
    - g_queue\[1\].u_queue.g_queue_store.u_store.g_slice\[2\].u_macro fakeregfile_64x64 + FIXED ( 94284 21600 ) N + HALO 1080 1080 1080 1080 ;
    - g_queue\[2\].u_queue.g_queue_store.u_store.g_slice\[0\].u_macro fakeregfile_64x64 + FIXED ( 106974 21600 ) FN + HALO 1080 1080 1080 1080 ;
    - g_queue\[2\].u_queue.g_queue_store.u_store.g_slice\[1\].u_macro fakeregfile_64x64 + FIXED ( 120744 21600 ) N + HALO 1080 1080 1080 1080 ;
    - g_queue\[2\].u_queue.g_queue_store.u_store.g_slice\[2\].u_macro fakeregfile_64x64 + FIXED ( 133434 21600 ) FN + HALO 1080 1080 1080 1080 ;
    - u_loopback.g_bucket_store.u_store.g_slice\[0\].u_macro fakeregfile_128x64 + FIXED ( 147204 21600 ) N + HALO 1080 1080 1080 1080 ;
    - u_loopback.g_bucket_store.u_store.g_slice\[1\].u_macro fakeregfile_128x64 + FIXED ( 159894 21600 ) FN + HALO 1080 1080 1080 1080 ;
    - u_loopback.g_bucket_store.u_store.g_slice\[2\].u_macro fakeregfile_128x64 + FIXED ( 173664 21600 ) N + HALO 1080 1080 1080 1080 ;
END COMPONENTS
END DESIGN
