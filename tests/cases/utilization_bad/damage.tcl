# A database whose core was never defined, for the utilization check's own test. No
# figure can be given for it.
set block [ord::get_db_block]
$block setCoreArea [odb::Rect]
