# ============================================================================
# top_model.py    Burst-level model of the bdm_top decoder stream
# ============================================================================

import bdm_model

LOOP_GAIN_DEFAULT  = 0x62
TRACK_GAIN_DEFAULT = 0x03


# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------

def pack_descriptor(desc):
    value  = desc.seed & 0x7ff
    value |= (desc.sf_code & 0x7) << 11
    value |= (desc.length & 0xfff) << 14
    value |= (desc.freq & 0xffffff) << 26
    return value


def settings_from_registers(loop_gain, track_gain):
    return bdm_model.Settings(costas_kp=loop_gain & 0xf,
                              costas_ki=(loop_gain >> 4) & 0xf,
                              dll_gain=track_gain & 0xf,
                              llr_shift=(track_gain >> 4) & 0xf)


def header_word(status_word, length, tag):
    return ((status_word & 0xfff) << 20) | ((length & 0xfff) << 8) | (tag & 0xff)


def frame_words(desc, words, loop_gain, track_gain, tag, n_lags):
    settings = settings_from_registers(loop_gain, track_gain)
    status, llrs = bdm_model.demodulate(desc, words, settings, n_lags)
    soft = bdm_model.soft_output_words(status, llrs)
    return [header_word(soft[0], desc.length, tag)] + soft[1:]


# ----------------------------------------------------------------------------
# Block state seen from the ports
# ----------------------------------------------------------------------------

class TopModel:
    """Descriptor table, core settings and arrival-order queue of the block.

    A burst is named by the key (sample set, descriptor, settings, tag), which
    fixes its decoder frame. Frames leave in the order of their ch_start.
    """

    def __init__(self):
        self.table = {}
        self.settings = 0
        self.pending = []
        self.started = []
        self.delivered = []

    def write(self, tag, desc_id):
        self.table[tag] = desc_id

    def set_settings(self, settings_id):
        self.settings = settings_id

    def start(self, set_id, tag):
        if tag not in self.table:
            raise ValueError('burst on tag 0x%02x with no descriptor' % tag)
        key = (set_id, self.table[tag], self.settings, tag)
        self.pending.append(key)
        self.started.append(key)
        return key

    def deliver(self, count=None):
        if count is None:
            count = len(self.pending)
        self.delivered += self.pending[:count]
        self.pending = self.pending[count:]

    def core_reset(self, delivered_before):
        self.deliver(delivered_before)
        self.pending = []

    def bist(self, delivered_before):
        self.deliver(delivered_before)
        self.pending = []
        self.table = {}

    def stream(self, frame_of_key):
        words = []
        for key in self.delivered:
            words += frame_of_key(key)
        return words
