diff -ruN a/model/channelizer.py b/model/channelizer.py
--- a/model/channelizer.py
+++ b/model/channelizer.py
@@ -78,6 +78,20 @@
     return i_samples - 0x80, q_samples - 0x80
 
 
+def format_words(words, offset_binary=False, swapped=False):
+    """ADC words as a converter of the given format delivers them, from two's complement words.
+
+    Offset binary inverts bit 7 of each byte, and swapped I and Q exchanges the bytes. The chip's
+    ADC_FORMAT correction is the same operation, so applying it twice gives the words back.
+    """
+    words = np.asarray(words, dtype=np.int64)
+    if swapped:
+        words = ((words & 0xFF) << 8) | ((words >> 8) & 0xFF)
+    if offset_binary:
+        words = words ^ 0x8080
+    return words
+
+
 def bin_frequency(bin_index):
     """Centre of bin `bin_index` in Hz from the ADC centre."""
     return (bin_index - CENTRE_BIN) * 5e6
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,7 +10,7 @@
 ROOT = Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT))
 
-from model import band, cases, chunks, dsss  # noqa: E402
+from model import band, cases, channelizer, chunks, dsss  # noqa: E402
 
 
 # FIGURES FROM IEEE STD 802.11-2020
@@ -319,6 +319,46 @@
     band.compose(packets, 80 * 300, seed=1)
 
 
+# ADC WORD FORMAT
+
+def test_offset_binary_correction():
+    values = np.arange(-128, 128)
+    words = channelizer.pack_words(values, values[::-1])
+    offset = ((values + 128) << 8) | (values[::-1] + 128)
+    assert list(channelizer.format_words(words, offset_binary=True)) == list(offset)
+    for offset_binary, swapped in ((True, False), (False, True), (True, True)):
+        delivered = channelizer.format_words(words, offset_binary, swapped)
+        assert list(channelizer.format_words(delivered, offset_binary, swapped)) == list(words)
+
+
+# Swapping I and Q gives j times the conjugate. Every bin k of the swapped stream then shows in bin
+# (12 - k) mod 16 with the same magnitude, and a tone 1 MHz above the centre of bin b turns by -18
+# degrees a block in the mirrored bin where it turned by +18 degrees in bin b.
+def test_swapped_iq_mirrors_every_bin():
+    index = np.arange(800)
+    step = 2 * np.pi * 1e6 * channelizer.DECIMATION / band.SAMPLE_RATE
+    mirror = [(12 - k) % 16 for k in range(channelizer.BINS)]
+    for bin_number in range(channelizer.BINS):
+        frequency = channelizer.bin_frequency(bin_number) + 1e6
+        tone = 60 * np.exp(2j * np.pi * frequency * index / band.SAMPLE_RATE)
+        words = channelizer.pack_words(np.round(tone.real), np.round(tone.imag))
+        swapped = channelizer.format_words(words, swapped=True)
+        assert np.array_equal(band.unpack(swapped), 1j * np.conj(band.unpack(words)))
+
+        plain_i, plain_q = channelizer.channelize(words, taps=3)
+        plain = plain_i + 1j * plain_q
+        mirrored_i, mirrored_q = channelizer.channelize(swapped, taps=3)
+        mirrored = mirrored_i + 1j * mirrored_q
+        assert np.abs(np.abs(mirrored[:, mirror]) - np.abs(plain)).max() <= 1.5
+
+        tone_bin = plain[:, bin_number]
+        tone_mirror = mirrored[:, mirror[bin_number]]
+        assert np.std(np.angle(tone_mirror * tone_bin)) < 0.01
+        turn = np.angle(np.sum(tone_bin[1:] * np.conj(tone_bin[:-1])))
+        turn_mirror = np.angle(np.sum(tone_mirror[1:] * np.conj(tone_mirror[:-1])))
+        assert abs(turn - step) < 0.01 and abs(turn_mirror + step) < 0.01, bin_number
+
+
 # COMMITTED CASES
 
 def read_packets(path):
