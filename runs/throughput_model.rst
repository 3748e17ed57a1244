Throughput model
================

Made by ``python3 model/throughput.py --seed 1 --target 32768``.

Output bytes per 1,000 engine cycles, from the first to the last output beat, for the 2:1 mix with its match length range widened or narrowed, at match queue depths of 16 to 128 entries. A checkpoint is taken every 1,024 output bytes or after three quarters of the queue, and entries are released when the beat that ends at it is delivered. The row with match lengths 4..18 is the specification's 2:1 workload. The model is a rate model, not the RTL, so its figures are estimates.

==========  ============  ===================  =====  ========  ========  ========  =========
COPY_BYTES  match length  output per sequence  ratio  depth 16  depth 32  depth 64  depth 128
==========  ============  ===================  =====  ========  ========  ========  =========
12          4..10         11.9                 1.50   10747     10854     10861     10861    
12          4..18         15.9                 1.99   11101     11101     11101     11101    
12          4..28         20.9                 2.52   11310     11310     11310     11310    
12          4..44         29.2                 3.41   11442     11442     11442     11442    
16          4..10         11.9                 1.50   11422     11422     11422     11422    
16          4..18         15.9                 1.99   13496     13552     13552     13552    
16          4..28         20.9                 2.52   13982     13982     13982     13982    
16          4..44         29.2                 3.41   14099     14099     14099     14099    
20          4..10         11.9                 1.50   11707     11707     11707     11707    
20          4..18         15.9                 1.99   13991     13908     13908     13908    
20          4..28         20.9                 2.52   13994     13994     13994     13994    
20          4..44         29.2                 3.41   13653     13653     13653     13653    
==========  ============  ===================  =====  ========  ========  ========  =========
