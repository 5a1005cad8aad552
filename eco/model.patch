--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -372,6 +372,7 @@
         """The CLEAR register."""
         self.words = 0
         self.fail_words = 0
+        self.edc_fail_words = 0
         self.fail_map = 0
         self.first_word = 0
         self.first_info = (False, 0, 0)
@@ -462,6 +463,8 @@
         self.status["FAIL"] = 1
         if fails >> (UIS * PIN_EDC0):
             self.status["EDC_FAIL"] = 1
+            # EDC_FAIL_WORDS, release 1.1
+            self.edc_fail_words += 1
         self.fail_map |= fails
         if not self.first_info[0]:
             self.first_word = entry.word
@@ -485,6 +488,9 @@
             return word_register(self.first_word, address - 0x10)
         if address == 0x15:
             return first_info_register(*self.first_info)
+        # release 1.1
+        if address == 0x16:
+            return self.edc_fail_words
         if 0x20 <= address < 0x20 + (len(self.counters) + 3) // 4:
             return count_register(self.counters, address - 0x20)
         return 0
