# Run without -gui: save_image renders offscreen in batch mode (QT_QPA_PLATFORM=offscreen).
read_db $::env(PICTURE_DB)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
