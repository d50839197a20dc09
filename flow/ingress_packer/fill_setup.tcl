# Ahead of the fill

# The placement blockages kept the band under the partitions and the band
# over them free of placed cells. Fill must still cover every row, or the
# n-wells of the buffers between them reach no tap (33 wells in sign-off's
# LVS), so the blockages go once placement is done.
set block [ord::get_db_block]
set count 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr count
}
utl::info FLW 966 "$count placement blockages removed ahead of the fill."
